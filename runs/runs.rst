====
Runs
====

Every run that reached a stage worth keeping, newest last. Timing is setup at
SS (0.63 V, 100 C) and hold at FF, with 5% OCV and 36 and 8 ps of
uncertainty, with ideal clocks before the clock tree. Overflow is that of
global routing. A dash means the stage that gives the figure was not
reached.

====================  ======  ===========  ========  ========  ========  ========  =====  ===========  ==============================
Run                   Level   Stage        WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Cells (um2)  Record
====================  ======  ===========  ========  ========  ========  ========  =====  ===========  ==============================
trial-synthesis-4     tile    synthesis    --        --        --        --        --     2,632.6      Trial synthesis of a tile
trial-synthesis-8     tile    synthesis    --        --        --        --        --     3,376.5      Trial synthesis of a tile
trial-synthesis-12    tile    synthesis    --        --        --        --        --     4,108.6      Trial synthesis of a tile
place-tile-8          tile    placement    +5.1      0         --        --        --     3,479.6      Placement of both levels
place-top-8           top     placement    -444.4    -586.2    --        --        --     1,263.1      Placement of both levels
place-tile-4          tile    placement    +9.2      0         --        --        --     2,712.3      Placement of both levels
place-top-4           top     placement    -103.5    -103.5    --        --        --     1,243.5      Placement of both levels
place-top-4b          top     placement    +126.0    0         --        --        --     1,242        Placement of both levels
cts-tile-1            tile    clock tree   +8.2      0         +10.0     --        --     2,858.8      Routed tile and its sign-off
route-tile-1          tile    GDS          +15.3     0         +3.0      0         0      2,820.2      Routed tile and its sign-off
signoff-tile-1        tile    sign-off     +15.3     0         +3.2      0         0      2,820.2      Routed tile and its sign-off
place-tile-4c         tile    placement    +9.2      0         --        --        --     2,712.3      Routed tile and its sign-off
cts-tile-2            tile    clock tree   +8.2      0         +10.0     --        --     2,858.8      Routed tile and its sign-off
cts-tile-3            tile    clock tree   +8.4      0         +9.8      --        --     2,851.2      Routed tile and its sign-off
route-tile-2          tile    GDS          +15.7     0         +4.8      0         0      2,852.5      Routed tile and its sign-off
signoff-tile-2        tile    sign-off     +15.7     0         +5.1      0         0      2,852.5      Routed tile and its sign-off
signoff-tile-3        tile    sign-off     +15.7     0         +5.1      0         0      2,852.5      Routed tile and its sign-off
place-top-5           top     placement    +48.1     0         --        --        --     1,238.5      Top: clock tree, routing
cts-top-1             top     clock tree   +20.3     0         +10.0     --        --     --           Top: clock tree, routing
grt-top-1             top     global rt.   +23.2     0         +9.9      0         --     1,695.0      Top: clock tree, routing
grt-top-2             top     global rt.   +12.5     0         +10.0     0         --     1,696.3      Top: clock tree, routing
route-top-1           top     stopped      --        --        --        0         168    1,696.3      Top: clock tree, routing
route-top-2           top     GDS          --        --        --        0         0      --           Top: clock tree, routing
route-top-3           top     GDS          -17.0     -46.4     -7.0      0         0      --           Top: clock tree, routing
cts-top-3             top     stopped      --        --        --        --        --     --           Top: clock tree, routing
cts-top-4             top     clock tree   +3.6      0         +10.0     --        --     1,615.0      Top: clock tree, routing
grt-top-3             top     global rt.   +31.8     0         +10.0     0         --     1,619.7      Top: clock tree, routing
route-top-4           top     GDS          +35.5     0         -5.4      0         0      1,619.7      Top: clock tree, routing
signoff-top-1         top     sign-off     +35.5     0         -6.9      0         16     1,619.7      Top: clock tree, routing
signoff-top-1b        top     sign-off     --        --        -5.4      --        --     --           Top: clock tree, routing
route-top-5           top     GDS          +21.5     0         +7.2      0         0      1,743.9      Top: clock tree, routing
signoff-top-2a        top     sign-off     +21.5     0         +7.2      --        --     --           Top: clock tree, routing
signoff-top-2b        top     sign-off     --        --        --        --        0      --           Top: clock tree, routing
checks-final          both    own checks   +35.6     0         -5.9      --        --     --           Top: clock tree, routing
route-top-6           top     GDS          +56.0     0         +1.5      0         0      1,719.0      Top: clock tree, routing
signoff-top-3         top     sign-off     +56.0     0         +1.5      --        0      1,719.0      Top: clock tree, routing
cts-top-8             top     stopped      --        --        --        --        --     --           Top: clock tree, routing
grt-top-8             top     stopped      --        --        --        --        --     --           Top: clock tree, routing
route-top-7           top     GDS          +53.5     0         +0.6      0         0      1,756.3      Top: clock tree, routing
signoff-top-4         top     sign-off     +53.5     0         +0.6      --        0      1,756.3      Top: clock tree, routing
checks-route-top-7    both    own checks   +22.5     0         +0.1      --        --     --           Top: clock tree, routing
====================  ======  ===========  ========  ========  ========  ========  =====  ===========  ==============================

The number after ``tile`` names ``TRANSITION_CLASSES``. Cell area leaves out
fill and taps. The top's area is its own logic, without the tiles. For
route-top-1 the DRC column gives the router's violations when the run was
stopped. route-top-2's figures are left out, because its final report read
the SPEF wrongly (see the record). For signoff-top-4 the DRC column gives the
deck's judged markers; its routing check found one Corner_Spacing marker on
M4 that the router had not reported. Runs named in a record but missing here
ran in a scratch build folder for development.
