====
Runs
====

Every run that reached a stage worth keeping, newest last. Timing is setup at
SS (0.63 V, 100 C) and hold at FF, with 5% OCV and 36 and 8 ps of
uncertainty, with ideal clocks before the clock tree. Overflow is that of
global routing. A dash means the stage that gives the figure was not
reached.

========================  ========  ======  ===========  ========  ========  ========  ========  =====  ===========  ==============================
Run                       Commit    Level   Stage        WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Cells (um2)  Record
========================  ========  ======  ===========  ========  ========  ========  ========  =====  ===========  ==============================
trial-synthesis-4         58b908b+  tile    synthesis    --        --        --        --        --     2,632.6      Trial synthesis of a tile
trial-synthesis-8         58b908b+  tile    synthesis    --        --        --        --        --     3,376.5      Trial synthesis of a tile
trial-synthesis-12        58b908b+  tile    synthesis    --        --        --        --        --     4,108.6      Trial synthesis of a tile
place-tile-8              58b908b+  tile    placement    +5.1      0         --        --        --     3,479.6      Placement of both levels
place-top-8               58b908b+  top     placement    -444.4    -586.2    --        --        --     1,263.1      Placement of both levels
place-tile-4              d3c647f+  tile    placement    +9.2      0         --        --        --     2,712.3      Placement of both levels
place-top-4               d3c647f+  top     placement    -103.5    -103.5    --        --        --     1,243.5      Placement of both levels
place-top-4b              76259b2   top     placement    +126.0    0         --        --        --     1,242        Placement of both levels
cts-tile-1                7d1c791+  tile    clock tree   +8.2      0         +10.0     --        --     2,858.8      Routed tile and its sign-off
route-tile-1              7d1c791+  tile    GDS          +15.3     0         +3.0      0         0      2,820.2      Routed tile and its sign-off
signoff-tile-1            7d1c791+  tile    sign-off     +15.3     0         +3.2      0         0      2,820.2      Routed tile and its sign-off
place-tile-4c             332a923   tile    placement    +9.2      0         --        --        --     2,712.3      Routed tile and its sign-off
cts-tile-2                332a923   tile    clock tree   +8.2      0         +10.0     --        --     2,858.8      Routed tile and its sign-off
cts-tile-3                332a923+  tile    clock tree   +8.4      0         +9.8      --        --     2,851.2      Routed tile and its sign-off
route-tile-2              332a923+  tile    GDS          +15.7     0         +4.8      0         0      2,852.5      Routed tile and its sign-off
signoff-tile-2            332a923+  tile    sign-off     +15.7     0         +5.1      0         0      2,852.5      Routed tile and its sign-off
signoff-tile-3            aeee57c+  tile    sign-off     +15.7     0         +5.1      0         0      2,852.5      Routed tile and its sign-off
place-top-5               332a923+  top     placement    +48.1     0         --        --        --     1,238.5      Top: clock tree, routing
cts-top-1                 aeee57c   top     clock tree   +20.3     0         +10.0     --        --     --           Top: clock tree, routing
grt-top-1                 aeee57c   top     global rt.   +23.2     0         +9.9      0         --     1,695.0      Top: clock tree, routing
grt-top-2                 aeee57c+  top     global rt.   +12.5     0         +10.0     0         --     1,696.3      Top: clock tree, routing
route-top-1               aeee57c+  top     stopped      --        --        --        0         168    1,696.3      Top: clock tree, routing
route-top-2               aeee57c+  top     GDS          --        --        --        0         0      --           Top: clock tree, routing
route-top-3               95c6ea5+  top     GDS          -17.0     -46.4     -7.0      0         0      --           Top: clock tree, routing
cts-top-3                 95c6ea5+  top     stopped      --        --        --        --        --     --           Top: clock tree, routing
cts-top-4                 95c6ea5+  top     clock tree   +3.6      0         +10.0     --        --     1,615.0      Top: clock tree, routing
grt-top-3                 95c6ea5+  top     global rt.   +31.8     0         +10.0     0         --     1,619.7      Top: clock tree, routing
route-top-4               95c6ea5+  top     GDS          +35.5     0         -5.4      0         0      1,619.7      Top: clock tree, routing
signoff-top-1             95c6ea5+  top     sign-off     +35.5     0         -6.9      0         16     1,619.7      Top: clock tree, routing
signoff-top-1b            95c6ea5+  top     sign-off     --        --        -5.4      --        --     --           Top: clock tree, routing
route-top-5               dfe77bb+  top     GDS          +21.5     0         +7.2      0         0      1,743.9      Top: clock tree, routing
signoff-top-2a            ced2ae9+  top     sign-off     +21.5     0         +7.2      --        --     --           Top: clock tree, routing
signoff-top-2b            ced2ae9+  top     sign-off     --        --        --        --        0      --           Top: clock tree, routing
checks-final              95c6ea5+  both    own checks   +35.6     0         -5.9      --        --     --           Top: clock tree, routing
route-top-6               7385f10+  top     GDS          +56.0     0         +1.5      0         0      1,719.0      Top: clock tree, routing
signoff-top-3             7385f10+  top     sign-off     +56.0     0         +1.5      --        0      1,719.0      Top: clock tree, routing
cts-top-8                 9248fab+  top     stopped      --        --        --        --        --     --           Top: clock tree, routing
grt-top-8                 9248fab+  top     stopped      --        --        --        --        --     --           Top: clock tree, routing
route-top-7               9248fab+  top     GDS          +53.5     0         +0.6      0         0      1,756.3      Top: clock tree, routing
signoff-top-4             9248fab+  top     sign-off     +53.5     0         +0.6      --        0      1,756.3      Top: clock tree, routing
checks-route-top-7        9248fab+  both    own checks   +22.5     0         +0.1      --        --     --           Top: clock tree, routing
eco-top-1                 8dea567+  top     ECO          +51.6     0         +11.0     --        0      --           Closure
signoff-eco-top-1         8dea567+  top     sign-off     +51.6     0         +7.1      --        0      --           Closure
eco-tile-1                8dea567+  tile    ECO          +15.7     0         +11.5     --        0      --           Closure
signoff-eco-tile-1        0aa9d02+  tile    sign-off     +15.7     0         +11.5     --        0      --           Closure
make-signoff-1/tile       0aa9d02   tile    GDS          +15.7     0         +11.5     0         0      2,864.8      Closure
make-signoff-1/top        0aa9d02   top     GDS          +66.2     0         +10.0     0         0      1,757.7      Closure
make-signoff-1/so-tile    0aa9d02   tile    sign-off     +15.7     0         +11.5     --        0      2,864.8      Closure
make-signoff-1/so-top     0aa9d02   top     sign-off     +66.2     0         +10.2     --        0      1,757.7      Closure
make-signoff-1/checks     0aa9d02   both    own checks   +44.9     0         +10.2     --        --     --           Closure
release-tile-1            d42d1fe   tile    release      +15.7     0         +11.5     --        0      2,864.8      Closure
release-top-1             d42d1fe   top     failed       +66.2     0         +10.2     --        0      1,757.7      Closure
release-top-2             0aa9d02   top     release      +66.2     0         +10.2     --        0      1,757.7      Closure
make-signoff-2/tile       d956b03   tile    GDS          +15.7     0         +11.5     0         0      2,864.8      Closure
make-signoff-2/top        d956b03   top     GDS          +66.2     0         +10.0     0         0      1,757.7      Closure
make-signoff-2/so-tile    d956b03   tile    sign-off     +15.7     0         +11.5     --        0      2,864.8      Closure
make-signoff-2/so-top     d956b03   top     sign-off     +66.2     0         +10.2     --        0      1,757.7      Closure
make-signoff-2/checks     d956b03   both    own checks   +44.9     0         +10.2     --        --     --           Closure
make-signoff-2/rel-tile   d956b03   tile    release      +15.7     0         +11.5     --        0      2,864.8      Closure
make-signoff-2/rel-top    d956b03   top     release      +66.2     0         +10.2     --        0      1,757.7      Closure
dev-tile-11               f94672e+  tile    GDS          +18.9     0         +11.0     0         0      2,944.3      Spare cells
dev-so-tile-11            f94672e+  tile    failed       +18.9     0         +11.0     --        0      2,944.3      Spare cells
dev-top-place-11          5bc1ceb   top     placement    --        --        --        --        --     --           Spare cells
make-signoff-3/tile       5bc1ceb   tile    GDS          +18.9     0         +11.0     0         0      2,944.3      Closure
make-signoff-3/top        5bc1ceb   top     GDS          +59.5     0         +10.3     0         0      1,818.9      Closure
make-signoff-3/so-tile    5bc1ceb   tile    sign-off     +18.9     0         +11.0     --        0      2,944.3      Closure
make-signoff-3/so-top     5bc1ceb   top     sign-off     +59.5     0         +10.3     --        0      1,818.9      Closure
make-signoff-3/checks     5bc1ceb   both    failed       +59.5     0         +9.9      --        --     --           Closure
metal-eco-trial-tile-3    18300bf+  tile    ECO sign-off +18.9     0         +11.0     --        0      --           Metal-only ECO runs
metal-eco-trial-top-3     18300bf+  top     ECO sign-off +59.5     0         +10.3     --        0      --           Metal-only ECO runs
========================  ========  ======  ===========  ========  ========  ========  ========  =====  ===========  ==============================

The number after ``tile`` names ``TRANSITION_CLASSES``. Cell area leaves out
fill and taps. The top's area is its own logic, without the tiles. For
route-top-1 the DRC column gives the router's violations when the run was
stopped. route-top-2's figures are left out, because its final report read
the SPEF wrongly (see the record). For signoff-top-4 the DRC column gives the
deck's judged markers; its routing check found one Corner_Spacing marker on
M4 that the router had not reported. Runs named in a record but missing here
ran in a scratch build folder for development. The ECO runs give the figures
of the ECO's own extraction, and the router's violations as DRC; their
sign-off runs checked routing and timing only. make-signoff-1 is one ``make
signoff`` from a clean checkout: its rows are the tile and the top to GDS,
the sign-off of each, and the project's own checks. The release runs are
``signoff run --release`` on make-signoff-1's databases; release-top-1 ran
from another checkout, whose sign-off folder held an older tile run, so its
``levels`` and ``record`` checks failed (see the record). make-signoff-2 is the
release run of 1.0, one ``make signoff`` from a clean checkout of
``d956b03`` that also applied the release bars to both levels (rel-tile and
rel-top). It gave the same netlists and figures as make-signoff-1.
dev-tile-11 and dev-top-place-11 built the release 1.1 work in a scratch
build folder, and dev-so-tile-11 is sign-off's timing and layout groups on
dev-tile-11, which failed on the spare tie nets' parasitics. make-signoff-3
is one ``make signoff`` from a clean checkout of the release 1.1 candidate
``5bc1ceb``. Its checks row failed on the view-against-flat table and gives
flat timing (hold at FF). The metal-eco-trial rows are sign-off's
``frozen``, ``equiv``, routing, DRC, LVS and timing groups on the trial ECO,
run on copies of make-signoff-3's databases with the ECO stage of
``18300bf``.

The commit is the last one made before the run started. We found it by
comparing the time stamps of the run's logs, or of the logs of the runs on
either side of it, with the commit times. No logs are left of the runs up to
signoff-tile-1, so their commit comes from the commits that record each run
and the flow change it tested, and it may be a few commits out, though none
of those commits touches the flow. A ``+`` means that the run also built
files that were not yet committed when it started (for a sign-off or check
run, the layout it judged), so the commit alone does not rebuild it.
