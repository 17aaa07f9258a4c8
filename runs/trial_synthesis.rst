=========================
Trial synthesis of a tile
=========================

The tile was synthesized at 4, 8 and 12 transition classes to set the
parameter and the outline. Each run used the flow's own synthesis settings:
SS Liberty, LVT with SLVT (RVT only for the instantiated clock gates), an empty
adder map, ``-noabc`` before the ABC speed script at the 1204.7 ps period, and a
flat netlist. The figures are those of the synthesized netlist, before the scan
flops are swapped in.

The table was made by::

    make trial-synthesis

which synthesizes into ``build/cdr_tile/trial/tcN`` and reads each
``reports/synth_stat.txt``. The three ran side by side, each on one thread, in
2.4 to 3.5 minutes.

=======  ======  ===========  =====  ===========  ====
Classes  Cells   Logic cells  Flops  Area (um2)   SLVT
=======  ======  ===========  =====  ===========  ====
4        22,609  20,609       2,000  2,632.6      13.4%
8        29,018  26,366       2,652  3,376.5      14.0%
12       35,436  32,132       3,304  4,108.6      12.6%
=======  ======  ===========  =====  ===========  ====

Every four classes add 652 flops (the 640 counter bits of the edge statistics
and their class settings), about 6,400 cells and 740 um2. All flops are
DFFHQNx1, and the tile's eight clock gates are the instantiated ICGx2.

At 8 classes the flop count is the plan's 2,600, but the tile has 38% more
cells than the 21,000 of the estimate and more area than its 2,900 um2 after
scan, tree and repair. So the outline was derived again from these figures, for
each class count. The scan flops add 0.0729 um2 each (SDFHx1 is one track wider
than DFFHQNx1), the clock tree and repair are taken as 8%, and the core holds
the result at 58%. The top stays 5:1 when the tile core is h = 3.2 w + 5.46 um
tall.

=======  =========  ===========  ============  ================  ===============
Classes  Cells      Core at 58%  Tile core     Sites x rows      Top die (um)
         (um2)      (um2)        (um)
=======  =========  ===========  ============  ================  ===============
4        3,001      5,174        39.4 x 131.5  729 x 487         769.9 x 154.0
8        3,855      6,647        44.7 x 148.5  828 x 550         855.4 x 171.0
12       4,697      8,099        49.5 x 163.6  916 x 606         931.4 x 186.2
=======  =========  ===========  ============  ================  ===============

The tile floorplan takes its outline from this table by the class count, and
the flow builds the count that the RTL's parameter package sets, now 4. At 8
classes the tile would be 15% wider and 15% taller than the planned
38.88 x 129.6 um, and at 4 classes it is within 1.5% of it.

The 8% growth was an estimate until the clock tree and repair had run. Placed,
the tile fills 53.1% of its rows at 4 classes and 53.0% at 8, which leaves those
5 points. Routed in make-signoff-1, the tile at 4 classes fills 56.0% with
2,864.8 um2 of cells. Timing is judged after placement and is not part of this record.
