============================
Routed tile and its sign-off
============================

The tile was taken from placement through the clock tree, global and
detailed routing and GDS (run route-tile-1), and ``signoff run
signoff/cdr_tile.toml`` then ran whole on it (run signoff-tile-1, 22
minutes on 8 threads). The verdict was FAIL on two checks, electrical and
record. Every other check passed, including slack in both modes at SS, TT
and FF with extracted parasitics, DRC, LVS, IR drop, equivalence, gate-level
simulation, coverage and mutants.

===========================  ==============  ===================================
Figure                       Value           Limit or target
===========================  ==============  ===================================
setup slack, SS              +15.3 ps        0
hold slack, FF               +3.2 ps         0
clock arrival at SS          174.5 to 211.1  200 ps inside the tile (plan)
                             ps, mean 192.5
clock skew at SS             36.6 ps         100 ps over both levels
static IR drop               0.16% (1.1 mV)  0.6%
router and DRC violations    0 and 0         0
utilization                  55.2%           58%
cells, cell area             22,584,         42,000 cells
                             2,820 um2
power (workload, TT)         3.25 mW
===========================  ==============  ===================================

Global routing had no overflow on any layer, with M3 the busiest at 53%.
Detailed routing went from 4,198 violations after the first pass to none.
The DRC deck ran on 36 of the die's 56 windows, and its 12,317 markers lie in
12 rules that stock blocks break too, which sign-off does not judge.

What failed
===========

``electrical`` found 2,009 pins over the slew limit, in both modes and at
every corner, all on ``scan_en``. The scan swap ties every SE pin to the
port after the flow's port buffering and design repair, so the net reaches
2,000 flops and the clock gates with no buffer tree (42.7 ns of slew against
0.32 ns). The same check found the eight ``scan_out`` ports driven straight
from the last flop of their chains, again because the chains are stitched
after the ports are buffered. Both are flow faults. The fix repairs the
design once more after scan stitching and buffers the scan ports.

``record`` failed because ``runs/signoff.csv`` does not exist yet. The
figures will be recorded from the rebuilt tile.

The clock tree reaches the registers at 211 ps at most at SS, 11 ps over the
plan's 200 ps split for the inside of the tile. The limit that binds is 595
ps over both levels, which the project's clock script judges once the top has
its tree.

Rebuilt tile (route-tile-2) and its sign-off runs
=================================================

The tile was built again from a clean build folder with ``make tile`` at 8
threads, with two flow changes: repair after the clock tree now lifts the
case analysis on ``scan_en`` for one ``repair_design`` and buffers every output
port that logic drives (so the chain ends get port buffers), and the clock
tree takes SLVT buffers. The second change came from the first clock-tree
run of this build (cts-tile-2), whose latest register sat at 221 ps at SS
with LVT buffers; SLVT gave 192 ps there and 188.5 ps after routing. Global
routing had no overflow and detailed routing ended with no violation.

``signoff run signoff/cdr_tile.toml --record`` (signoff-tile-2) then failed
on one check only, ``record``: its pending row had to go once
``runs/signoff.csv`` existed. The next whole run (signoff-tile-3, 27 minutes
on 4 threads beside the top's routing) gave ``SIGNOFF PASS cdr_tile: 27
passed``. Excerpt of its verdict lines::

    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS cdr_tile: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults

===========================  ==============  ===================================
Figure (signoff-tile-3)      Value           Limit or target
===========================  ==============  ===================================
setup slack, SS              +15.7 ps        0
hold slack, FF               +5.1 ps         0
clock arrival at SS          145.6 to 188.5  200 ps inside the tile (plan)
                             ps, mean 166.7
clock skew at SS             42.9 ps         100 ps over both levels
static IR drop               0.16% (1.1 mV)  0.6%
router and DRC violations    0 and 0         0
utilization                  55.8%           58%
cells, cell area             22,692,         42,000 cells
                             2,852.5 um2
power (workload, TT)         3.42 mW
===========================  ==============  ===================================

The clock arrival is that of the flow's final report (extracted parasitics,
no derate); sign-off's mean arrival at SS is 166.7 ps, TT 127.3 ps and FF
106.1 ps. The DRC deck ran on 36 of the die's 56 windows, and its 12,305
markers lie in rules that stock blocks break too, which sign-off does not
judge.

.. image:: cdr_tile_routed_route_tile_2.png
