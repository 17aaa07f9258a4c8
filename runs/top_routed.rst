=====================================
Top: clock tree, routing and sign-off
=====================================

The top was built on the routed tile's views (run route-tile-2) with ``make
top`` at 8 threads, from synthesis on. Each stage's figures come from its
``reports/*_summary.txt`` and ``*_timing.rpt``; development runs in a scratch
build folder on a copy of the same placement are named as such.

Placement (place-top-5)
=======================

Two floorplan changes came first. The north pins' port buffers had sat in the
south strip, so each decision and tile chain net ran up over a tile twice,
and flat timing missed by 12.6 ps on ``dec_symbol``. The north margin now
has a band of rows, a halo above the tiles, and the placement blockage stops
at the tiles' top edge; the floorplan check allows only port buffers there.
Second, the loop filter had landed under tiles 2 and 3, 140 um from the
``pi_code`` pins, and the phase code missed by 53 ps after the clock tree. The
architecture puts the loop filter at the south-west corner, and a placement
region for its registers crashed the global placer (GPL-0304: the region
was given the whole placement blockage as fixed area, development run). The
flow now sets the 50 loop-filter registers down at the corner, holds them
there (FIRM) through global placement so that their logic gathers around
them, and releases them to repair and legalization. Placement then met with
+48.1 ps at SS (ideal clocks), 9,163 cells, 8.7% of the rows used.

Clock tree
==========

This section describes the tree as it stood in route-top-7. The signed-off
tree of make-signoff-1 differs in three ways: the trunk and branches use
BUFx12f (SLVT), its wires on M6 and M7 are three times the minimum width with
twice the spacing, and the phase-code tap is 42 ps early. The integration
notes (section Clocks) describe that tree.

``dsp_clk`` runs from the corner through a trunk of three BUFx24 (SLVT) to
the middle of the row, and a balanced tree of three buffer levels reaches a
buffer between each pair of tiles, on double-width M6 and M7. Each last
branch drives its two tiles' clock pins and one tap for the top's registers
under each tile. The tree builder buffers only those taps, and ``tree.tcl``
delays each tap by BUFx2 stages until its registers' mean arrival at SS
matches the tile pin's arrival plus the tile's mean insertion, from the
tile's Liberty view. The phase-code registers' tap stops 65 ps short of
that, at the early end of the 100 ps window, since the ``pi_code`` budget
counts from the clock pin.

What the runs taught:

* cts-top-1 and grt-top-1, phase tap 75 ps early: +20.3 and +23.2 ps, hold
  +10.0 ps, no overflow. With the routed tile's insertion the DSP registers
  of both levels spanned about 95 ps, so the tap moved to 65 ps early
  (cts-top-2, grt-top-2: +12.5 ps at global route, about 77 ps of span).
* The first global routes overflowed at the taps (development run): the
  delay stages' nets had taken the branch's double-width rule. Only the
  trunk and the branches keep it now.
* A tree one level shorter, each buffer driving four tiles, brought the mean
  at the tile pins 14 ps earlier but not the latest one, and 26 ps of skew
  between them (development run). Not taken.
* route-top-1 was stopped with 168 router violations left, all at the
  trunk and branch buffers' pins: the double-width rule on M5 broke the
  rect-only rule there. The rule now covers M6 and M7 only.
* route-top-2 routed clean, but its final report read the SPEF wrongly:
  each trunk and branch net carried its buffer's name, so a SPEF node such as
  ``clock_branch4387:76`` read as a pin of the buffer, and those nets lost
  their parasitics. The nets are now named apart.
* route-top-3 (-17.0 ps setup on ``pi_code``, -7.0 ps hold at FF): the
  extraction gives a double-width wire the layer's full resistance per um
  (2,270 ohm over 190 um of trunk), and the tree had been estimated at half
  of it. Its tile pins were reached at 322 to 347 ps at SS, against 288 to
  293 ps estimated, and the top's taps, balanced on the estimate, came early.
  The tree is now estimated at M6's full resistance.
* cts-top-3 stopped in hold repair (RSZ-0060 after 2,576 buffers): at FF the
  trunk's wire is slow against the cells, where the taps were balanced at
  SS, and all 896 capture flops and the 128 tile chain inputs were 15 to 20
  ps short before repair, the top's own chain inputs up to 64 ps. Two
  HB4xp67 delay cells now sit ahead of each capture flop and one ahead of
  each tile's ``scan_in`` pin, and repair added 136 hold buffers for the
  rest (cts-top-4: setup +3.6 ps on ``pi_code``, hold +10.0 ps at FF).

Routed top (route-top-4)
========================

Global routing had no overflow (M4 the busiest at 16%), and detailed routing
ended with no violation. The flow's final report, on extracted parasitics:
setup +35.5 ps at SS, hold -5.4 ps at FF (three endpoints, TNS -9.7 ps), 11,927
cells and 1,619.7 um2 of the top's own cells. The tile pins see the clock at
323.0 to 341.3 ps at SS, and the top's registers at 432.3 to 508.3 ps. (Its
layout picture was replaced by route-top-7's, below.)

Sign-off (signoff-top-1)
========================

``signoff run signoff/cdr_top.toml --record`` ran whole on 8 threads after
the tile's passing run. It passed lock, placement, size, design, parasitics,
grid, equiv, corners, crossings, macros, rtl, exceptions, constrained, sdc,
power, bench, coverage, routing, ir, gatesim, lvs and mutants. The static IR
drop was 0.91% on VDD and 0.78% on VSS, fed at the 144 and 135 bump points of
the configuration, against 1.4%. It failed:

* ``structure``: ``apb_paddr[1:0]`` are unread. APB accesses are word aligned
  and the register map decodes ``PADDR[15:2]``; the configuration now lists
  the two bits under ``[[allow]]``.
* ``slack``: output hold of ``pi_code`` in shift, up to -6.9 ps at FF,
  because the shift constraints timed it against the mean arrival while its
  register is clocked 65 ps early. It now counts from the clock pin in both
  modes, as the interpolator is clocked there. A run of structure, sdc,
  slack, constrained and exceptions alone on the same layout (``--only``,
  signoff-top-1b) passed all but the hold below.
* ``slack``: hold -5.4 ps at FF in both modes on three scan links, two from
  capture flops under tile 7 to capture flops under tile 8 and one inside
  the carry prefix. The tree's two halves reach tiles 7 and 8 15 to 18 ps
  apart after extraction, which the repair on global-route parasitics did
  not see.
* ``electrical``: 14 pins over the 0.32 ns slew limit at SS in both modes,
  worst 0.455 ns, long carry-table nets among them, driven from the middle of
  the strip to tiles 13 and 14 (230 um), which repair on placement estimates
  left unbuffered.
* ``clocks``: clock-pin slew at TT of 68.9 ps against 60 ps at five APB
  registers.
* ``drc``: 14 markers of M6.W.3 and 2 of M7.W.3 in the 247 of 1,232 windows
  that the deck ran on, all where the trunk and branch wires jog across the
  layer's preferred direction near their buffers: the double-width rule is an
  even multiple of the minimum width, which the deck forbids there. The other
  117,395 markers lie in 16 rules that stock blocks break too, which sign-off
  does not judge.

Excerpt of its verdict lines::

    FAIL  structure    5 of 6 items passed
    FAIL  electrical   11 of 13 items passed
    FAIL  slack        25 of 30 items passed
    FAIL  clocks       14 of 16 items passed
    FAIL  drc          3 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  levels       1 of 1 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF FAIL cdr_top (not signed off): 24 passed; failed: structure,
    drc, slack, clocks, electrical; not applicable: frozen, antenna,
    rebuilt, faults, record

Its figures were recorded in ``runs/signoff.csv``: setup +35.5 ps, hold
-6.9 ps (the shift-mode output hold since fixed), 60.9 mW for the top with
its sixteen tiles at TT, 37 minutes on 8 threads, most of it DRC.

Each open one is in ``signoff/pending`` with its figure. The next steps are
a clock rule of three times the minimum width on M6 and M7, a maximum wire
length for repair in the top, a larger hold margin or a scripted ECO stage
on the routed top (hold cells on the three links, repeaters on the long
nets, a larger driver for the APB leaf), then the top's next whole run.

The project's checks (checks-final)
===================================

``make checks`` on both routed levels with their SPEF:

* Scan flush through all 136 chains of the top and the tile's 8 on both routed
  netlists: pass.
* Flat timing (both netlists, each tile's SPEF by path): setup +35.6 ps at
  SS, no failing endpoint; hold -5.9 ps at FF on the same three scan links as
  sign-off. The plan's paths: decision loop hold +454.5 ps, west copy to tile
  0 +304.2 ps, prefix stage 6 to stage 7 +5.4 ps (hold, FF).
* Clock arrival over all 33,646 DSP registers: SS 460.0 to 561.7 ps, skew
  101.7 ps, which misses the 100 ps limit by 1.7 ps (the phase-code
  registers earliest, tile 8 latest); TT 380.1 to 462.6 ps, skew 82.5 ps; FF
  335.9 to 409.5 ps, skew 73.6 ps. Insertion stays inside 595 ps at every
  corner.
* Outline: 769.856 x 154.030 um, 4.998 : 1, channels 7.962 to 8.010 um;
  SLVT 9.1% of the tile's cells, 4.6% of the top's, 8.9% of all 374,999.

Trial of the fixes (route-top-5)
================================

From the same placement, in a scratch build folder at 6 threads, the top was
taken once more through the tree, routing and GDS with three changes: the
clock rule three times the minimum width on M6 and M7 (twice the spacing),
a hold margin of 20 ps and a slew margin of 30% for repair, and sink
clusters of at most 12 sinks within 40 um. Global routing had no overflow
and detailed routing ended with no violation. The flow's final report: setup
+21.5 ps at SS, hold +7.2 ps at FF, 13,631 cells and 1,743.9 um2 of the top's
own cells; the tile pins see the clock at 331.5 to 341.2 ps at SS, 9.7 ps
apart.

``signoff run signoff/cdr_top.toml --only slack,electrical,clocks,structure``
on that layout (signoff-top-2a) met hold and slew in both modes at every
corner: its only failures were the pending rows for them, which it asked to
remove. The APB leaves' clock-pin slew at TT stayed over its limit (69.8 ps
at four registers). ``--only drc`` on the same layout (signoff-top-2b) found no
marker of M6.W.3 or M7.W.3 and nothing else that sign-off judges in the same
247 windows; it failed only on the pending row for them. The project's flat
clock check on the trial and the routed tile passed at every corner: skew
91.3 ps and insertion up to 565.1 ps at SS, 72.2 ps at TT, 63.5 ps at FF.

The flow now carries these changes. The whole run on a top rebuilt with them
(``make top``, 8 threads) is the next step; until it has run, the rows of
signoff-top-1 stay in ``signoff/pending``.

Phase code, clock buffers and APB leaves (route-top-6)
======================================================

signoff 1.6d refuses a port's ``against`` outside the specification's
limits, so the shift constraints now time ``pi_code`` from the mean arrival,
like every other port in shift. Against the mean, the phase-code register,
clocked 65 ps early, missed that hold by 2.9 ps at FF on the trial
route-top-5 (a probe in OpenSTA on its extracted parasitics), which had +21.5
ps of setup on the functional budget from the pin.

Development runs from the placement of route-top-4, in a scratch build folder,
through the clock-tree stage (figures on placement parasitics):

* cts-top-5a and 5b: repeaters every 100 and 70 um along the trunk and the
  long branches, BUFx24 all through. The tile pins saw the clock at 365 to
  372 and 421 to 429 ps, against 351 to 358 ps with the trunk of three
  buffers: each stage adds more delay than the wire it shortens saves. Both
  stopped later in the stage, in a first version of the APB split
  (EST-0104).
* cts-top-6a and 6b: each tap's last delay stage is now trimmed from a list
  of buffers and delay cells to the arrival nearest its target, since one
  BUFx2 stage moves its registers by 20 to 40 ps. With the phase tap 36 and
  42 ps early, the ``pi_code`` setup was -17.5 and -11.8 ps and the shift
  hold at FF +10.5 and +8.6 ps. The same probe read +1.3 and -3.2 ps on the
  tree-stage database of route-top-5, which routed to +21.5 and -2.9.
* cts-top-7a to 7f: the trunk's and the tree's buffer. The tile pins saw the
  clock at 328 to 335 ps with BUFx16f and 323 to 330 ps with BUFx12f; at the
  first four tiles, 407 to 413 ps with BUFx8, 366 to 372 with BUFx10, 384 to
  392 with BUFx6f and 370 to 376 with BUFx12 (those four stopped there). With
  BUFx12f and the phase tap 42 ps early, ``pi_code`` had +16.6 ps of setup and
  +12.9 ps of shift hold at FF. The flow takes BUFx12f.
* The APB leaves: the tree builder had put the four tile-select registers on
  a leaf whose buffer stood 80 um west of them, with other sinks 45 um to its
  west. ``tree.tcl`` now cuts each APB leaf into groups at most 40 um wide
  and gives each group but the nearest a buffer of the leaf's kind beside it,
  fed from the leaf buffer's input: 17 registers moved to three buffers, and
  the worst clock-pin slew at TT came to 21 ps.

route-top-6 (``make top``, 8 threads) had no global-routing overflow (M4 the
busiest at 16%) and no router violation. The flow's final report: setup +56.0
ps at SS, hold +1.5 ps at FF, 13,284 cells and 1,719.0 um2 of the top's own
cells. The tile pins see the clock at 268.8 to 296.8 ps at SS, inside the
plan's 300 ps, and the top's registers at 411.4 to 465.2 ps. After
extraction the tree's west half came out later than the east half: the west
level-1 branch buffer at 221.4 ps and the east one at 206.7 ps, from the
same trunk buffer at 147.0 ps, and the tile pins at 290.2 to 296.8 ps in the
west half against 268.8 to 277.1 ps in the east. The west level-1 branch runs
back along the same stretch of the strip as the trunk's last segment. On
placement parasitics the tile pins had spread 6.4 ps.

Sign-off (signoff-top-3)
========================

``signoff run signoff/cdr_top.toml --record`` ran whole on route-top-6 with 8
threads. 25 checks passed, among them slack in both modes at every corner
(hold +1.5 ps at FF on a scan link from a capture flop under tile 8 to the
carry prefix, shift output hold of ``pi_code`` +11.2 ps at FF, setup +56.0 ps
on ``pi_code``), clocks (APB clock-pin slew at TT 25.3 ps), IR drop (0.83% on
VDD, 0.75% on VSS), LVS, coverage (99.7% of lines, 99.3% of branches),
mutants (100% and 95%), power (60.9 mW) and levels. The deck found no judged
marker in its 247 windows. Its failures:

* ``electrical``: one pin over the slew limit at SS in both modes, ``_06146_/Y``
  at 0.327 ns against 0.32: an INVx2 in the middle of the strip driving 214 um
  of wire (48 fF) to ``carry_table[5]`` of tile 3. Open under its pending row.
* ``slack``, ``clocks`` and ``drc`` failed only on their pending rows for hold,
  clock-pin slew and the clock rule's DRC markers, under which nothing fails
  any more; the rows are removed.

Excerpt of its verdict lines::

    OPEN  electrical   11 of 13 items passed
    FAIL  slack        30 of 31 items passed
            fail pending/hold/*: nothing fails under the pending row cdr_top:slack:hold/*: remove the row
    FAIL  clocks       16 of 17 items passed
    FAIL  drc          3 of 4 items passed, 2177 s
    PASS  ir           2 of 2 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF FAIL cdr_top (not signed off): 25 passed; failed: drc, slack, clocks; open: electrical

What followed:

* The tree stage now adds repeaters to wire over 150 um (``tree.tcl``): about
  150 buffers on placement parasitics, with the tree-stage figures otherwise
  unchanged (development run cts-top-8a).
* cts-top-8 (``make top``) raised the hold margin of repair from 20 to 30 ps
  and stopped at the repair's limit of inserted buffers (RSZ-0060 after 2,831
  hold buffers, -31.8 ps left on a loop-filter scan input). The margin is
  back at 20 ps.
* To keep the west level-1 branch away from the trunk, a rule with six times
  the spacing for the trunk's nets was built by ``make top`` (grt-top-8), and
  global routing stopped on an edge count past its limit (GRT-0228). On its
  tree-stage database, three and four times the spacing stopped the same way
  (development runs grt-top-8a and 8b), and twice the spacing ran on. The trunk now runs along the bottom of the strip (2 um)
  and the tree along its top (15 um), so that the shortest tree from the last
  trunk buffer rises at once to the level-1 branches.

Routed top (route-top-7)
========================

``make top`` at 8 threads from the placement of place-top-5. Global routing
had no overflow (M4 the busiest at 16%), and detailed routing ended with no
violation. The flow's final report, on extracted parasitics: setup +53.5 ps
at SS, hold +0.6 ps at FF, 13,437 cells and 1,756.3 um2 of the top's own
cells. The two level-1 branch buffers now see the clock 3.3 ps apart (190.4
and 187.1 ps at SS, OpenSTA on the routed SPEF), against 14.7 ps in
route-top-6. The tile pins see the clock at 259.0 to 273.1 ps at SS, inside
the plan's 300 ps, and the top's registers at 390.8 to 442.1 ps. The tightest
hold is now between capture flops under neighbouring tiles of one level-2
branch: 5 to 6 (+0.6 ps) and 12 to 11 (+2.9 ps), whose level-2 and level-3
branches came out up to 11 ps apart after extraction (228.5 and 239.4 ps at
the two level-2 buffers of the east half).

.. image:: cdr_top_routed_route_top_7.png

The clock tree of the routed top (OpenROAD's picture of the clock nets, the
strip only): the trunk along the bottom of the strip from the corner, the
tree along its top.

.. image:: cdr_top_clock_tree.png

Sign-off (signoff-top-4)
========================

``signoff run signoff/cdr_top.toml --record`` ran whole on route-top-7 with 8
threads, after the pending rows that signoff-top-3 no longer failed had been
removed. It passed 28 checks and failed one:

* ``slack``: met in both modes at every corner. Hold +0.6 ps at FF, on the
  scan link from ``u_capture.g_tile[5].tile_sample[50]`` to
  ``u_capture.g_tile[6].tile_sample[0]``; setup +53.5 ps at SS on the
  decision loop (``u_carry.word_carry_east[0]`` to
  ``u_carry.word_carry_west[1]``), and +79.2 ps on ``pi_code``.
* ``electrical``: no pin over a limit (the row for slew was removed).
* ``clocks``: APB clock-pin slew at TT 26.8 ps; the port registers of
  ``dsp_clk`` within 13.8 ps of the mean at SS.
* ``ir``: 0.79% on VDD and 0.74% on VSS against 1.4%.
* ``drc``: no judged marker in the 247 windows the deck ran on; LVS, levels,
  goals, coverage (99.7% and 99.3%), mutants (100% and 95%), power (60.9 mW)
  passed.
* ``routing``: failed on one Corner_Spacing marker on M4 between ``net3872``
  (a BUFx2 driving ``reg_wdata[2]`` of tiles 8 to 11) and ``net6686`` (a scan
  enable branch of ``u_reg_bridge``) at (557.545, 14.820) um. Detailed routing
  had ended with no violation, and signoff-top-3's layout had none. The
  marker stood in ``signoff/pending`` until the ECO stage closed it (see the
  closure record).

Excerpt of its verdict lines::

    PASS  slack        30 of 30 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  routing      5 of 6 items passed
            fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt: net3872 and net6686 at 557.545 14.820 um
    PASS  drc          3 of 3 items passed, 2377 s
    PASS  levels       1 of 1 items passed
    SIGNOFF FAIL cdr_top (not signed off): 28 passed; failed: routing

An earlier start of the same run (stopped after its timing checks, since the
slew row no longer failed) had shown the same routing marker.

Own checks (checks-route-top-7)
===============================

``make checks`` on the routed tile (route-tile-2) and route-top-7, with their
SPEF:

* Scan flush through all 136 chains of the top and the tile's 8 on both routed
  netlists: pass.
* Flat timing: setup +22.5 ps at SS (the decision loop's east copy to its
  west copy), hold +0.1 ps at FF on the same scan link as sign-off's, no
  failing endpoint. The plan's paths: west copy to tile 0 +148.9 ps setup,
  prefix stage 6 to stage 7 +17.5 ps hold.
* Clock arrival over all 33,646 DSP registers: SS 416.3 to 492.9 ps, skew
  76.5 ps; TT 335.4 to 396.7 ps, skew 61.2 ps; FF 291.8 to 346.6 ps, skew
  54.8 ps. The phase-code registers are the earliest at every corner.
* Floorplan rules on the routed top (the north margin's delay cells and fill
  included): pass. Outline 769.856 x 154.030 um, 4.998 : 1, channels 7.962
  to 8.010 um; SLVT 9.1% of the tile's cells, 4.2% of the top's, 8.9% of all
  376,509.
* ``make check-floorplan-routed-bad``, which moves a loop-filter register into
  the north margin of a copy of the routed top, saw that rule fail, as it
  must (run on route-top-5's database).
