===================
Metal-only ECO runs
===================

The metal-only ECO stage (``make metal-eco-tile`` and ``metal-eco-top``, as
described in "Metal-only ECOs") reconnects placed cells on a copy of a routed
level and routes only the nets that the change list touches. Everything else
must come out of it with the same shapes, which sign-off's ``[frozen]`` check
judges in ``signoff/cdr_tile_eco.toml`` and ``signoff/cdr_top_eco.toml``.

Trial on release 1.1 (revision_1)
=================================

The trial flips revision bit 0 of each level with the ECO ``revision_1``. The
bit's net leaves its TIELO and goes to the TIEHI ``spare_revision_high_0`` on
the next site, and the RTL patch gives the wrapper ``VALUE = 8'h01``.

=====================  =============================================
Level                  Change
=====================  =============================================
tile                   ``regs.metal_revision.g_bit[0].g_low.tie_cell/L`` off,
                       ``spare_revision_high_0/H`` on
                       ``regs.metal_revision.value[0]``
top                    ``u_reg_bridge.u_metal_revision.g_bit[0].g_low.tie_cell/L``
                       off, ``spare_revision_high_0/H`` on
                       ``u_reg_bridge.revision[0]``
=====================  =============================================

Synthesis names the two nets differently: the tile's keeps the port name of
``cdr_revision``, and the top's takes the bridge's own ``revision`` signal.

The base is the release 1.1 candidate, the databases of make-signoff-3 (one
``make signoff`` from a clean checkout of ``5bc1ceb``). As each level came out
final, its ``6_final`` files were copied into a build folder of the trial's
own, with the tile's views for the top, and the stage ran there from
``18300bf`` with ``NUM_CORES=4`` beside the release run. The two commits build
the same design, since ``18300bf`` changes only documents, the ECO's patch
step, the top's change list and configuration, and the CI placement check.
Each ECO was signed off with
``--only frozen,equiv,routing,drc,lvs,timing -j 4``. The base figures are
those of make-signoff-3's own sign-off of the level, which passed on both.
On both levels the synthesis of the patched RTL differs from
make-signoff-3's synthesis in bit 0's tie cell only. The trial is not
released.

Tile (metal-eco-trial-tile-3)
-----------------------------

The stage held 23,254 nets as 464,903 special shapes and routed the one
changed net, and it took 2 min 9 s. The detailed router reported 5
violations after its first pass and none after the second. A ``diff`` of the DEF before and after
shows only the net's statement, and the netlist differs only in the pins of
the two tie cells.

==========================  =======================  =========================
                            base (make-signoff-3)    ECO
==========================  =======================  =========================
wiring of the changed net   0.18 um on M2 and M3,    0.68 um on M2 to M4,
                            4 vias (V1, V2)          6 vias (V1 to V3)
router violations           0                        0
nets held                   --                       23,254
setup slack, SS, func       +18.889 ps               +18.889 ps
hold slack, FF, func        +11.010 ps               +11.010 ps
setup slack, SS, shift      +5,536.7 ps              +5,536.7 ps
wire length                 106,966.2 um             106,966.7 um
wire capacitance, SS        18.37408 pF              18.37421 pF
==========================  =======================  =========================

Sign-off passed every group that it ran, in 18 minutes:

.. code-block:: text

   PASS  frozen       19 of 19 items passed, 112 s
           note: layer/M1: frozen.except allows 1 changes
           (the same note for V1, M2, V2, M3, V3 and M4)
   PASS  equiv        5 of 5 items passed, 149 s
           note: compared only with scan_en = 0
   PASS  parasitics   3 of 3 items passed, 151 s
   PASS  electrical   13 of 13 items passed, 153 s
   PASS  slack        30 of 30 items passed, 154 s
   PASS  corners      11 of 11 items passed, 156 s
   PASS  lvs          7 of 7 items passed, 172 s
   PASS  routing      6 of 6 items passed, 202 s
   PASS  exceptions   3 of 3 items passed, 377 s
   PASS  constrained  19 of 19 items passed, 378 s
   PASS  clocks       10 of 10 items passed, 378 s
   PASS  sdc          20 of 20 items passed, 378 s
   PASS  drc          3 of 3 items passed, 1062 s
           note: the deck ran on 36 of the die's 56 windows; --seed draws others
   SIGNOFF PARTIAL cdr_tile_eco (not signed off): 13 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings, placement, macros, grid, antenna, power, ir, rebuilt, levels, goals, faults, record

PARTIAL means that nothing failed and that groups were left out. The groups
after "not run" were not asked for, so the ECO's layout has had no
simulation, power, IR, antenna or release check. ``[frozen]`` gave
``cells_moved`` 0 and ``nets_rerouted`` 1, and counts one cell added and one
removed, which we take to be the TIEHI, now connected, and the TIELO, now
open. One of the 36 DRC windows (x 19.1 to 30.1 um, y 46.5 to 57.2 um) holds
the new wiring. The wiring and every figure above are those of the trial on
the dev build below.

Top (metal-eco-trial-top-1)
---------------------------

The top's ECO merged the tile's ECO GDS above. The stage held 15,557 nets as
251,294 special shapes and routed the changed net in one pass with no
violation, and the whole stage took 1 min 25 s. The DEF and the netlist
differ from the base as on the tile. The new TIEHI is the next site along the
same row, so the net stays a single M2 wire.

==========================  =======================  =========================
                            base (make-signoff-3)    ECO
==========================  =======================  =========================
wiring of the changed net   0.22 um on M2,           0.32 um on M2,
                            2 vias (V1)              2 vias (V1)
router violations           0                        0
nets held                   --                       15,557
setup slack, SS, func       +59.516 ps               +59.516 ps
hold slack, FF, func        +10.284 ps               +10.284 ps
setup slack, SS, shift      +906.2 ps                +906.2 ps
wire length                 240,530.0 um             240,530.1 um
wire capacitance, SS        41.44850 pF              41.44851 pF
==========================  =======================  =========================

The whole sign-off would have ended after 14:00 UTC, so its DRC ran on its
own after the other groups. The first run took 8 minutes:

.. code-block:: text

   PASS  frozen       25 of 25 items passed, 79 s
           note: layer/M1: frozen.except allows 1 changes
           (the same note for V1 and M2)
   PASS  equiv        6 of 6 items passed, 113 s
           note: compared only with scan_en = 0, test_mode = 0
   PASS  parasitics   3 of 3 items passed, 114 s
   PASS  electrical   13 of 13 items passed, 115 s
   PASS  slack        30 of 30 items passed, 115 s
           note: timed by the project's Liberty views as given, not flat: cdr_tile
   PASS  corners      11 of 11 items passed, 115 s
   PASS  routing      6 of 6 items passed, 333 s
   PASS  clocks       16 of 16 items passed, 406 s
   PASS  constrained  19 of 19 items passed, 406 s
   PASS  exceptions   3 of 3 items passed, 406 s
   PASS  sdc          21 of 21 items passed, 409 s
   PASS  lvs          7 of 7 items passed, 468 s
           note: traced to their pins, and not checked inside: cdr_tile
   SIGNOFF PARTIAL cdr_top_eco (not signed off): 12 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings, placement, macros, grid, antenna, power, ir, drc, rebuilt, levels, goals, faults, record

The DRC run, started at 14:09 UTC beside make-signoff-3's own top DRC, took
107 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6425 s
           note: the deck ran on 247 of the die's 1232 windows; --seed draws others
           note: 119115 markers lie in 17 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL cdr_top_eco (not signed off): 1 passed; not run: lock, design, ...

It left out everything but ``drc``, and the first run left out only ``drc`` of
the groups asked for, so the two runs together cover the same groups as the
tile's. The count of unjudged markers is the base's, and one of the 247
windows (x 39.4 to 49.9 um, y 0.3 to 10.2 um) holds the new wiring.

``[frozen]`` counted the same two tie cells and one rerouted net as on the
tile, with no cell moved. The top was timed with make-signoff-3's tile views,
which were not made again from the tile's ECO. That ECO changes only a tie
net, which carries no timing arc, and the tile's own timing came out the same
to the femtosecond. The groups left out on the tile were left out here too.

Earlier trial on the dev build
------------------------------

The stage was first tried on copies of the dev build's tile (its
``6_final.odb`` of 09:51 UTC, 21 December, metal-eco-trial-tile-1), and the net
was routed as above. Sign-off failed ``equiv``, ``frozen`` and ``parasitics``
on the base as well as on the ECO, because the dev build's spares gave each
cluster's tie net the name of its TIELO (``spare_N_tie``):

.. code-block:: text

   ERROR equiv        0 of 1 items passed, 83 s
           error run: yosys exited with 1: .../layout/final.v:106991: ERROR: Cannot add cell
           `\spare_0_tie' because a signal with the same name was already created at .../layout/final.v:22879.7-22879.18!
   FAIL  parasitics   0 of 3 items passed, 178 s
           fail SS: 14 of 23255 loaded nets have no or partial parasitics (unrouted or open?): spare_13_tie, ...

Verilog does not allow a net and a cell of one name in a module, and the SPEF
reader takes the net's internal nodes for the cell's pins. The spares have
named these nets ``spare_N_tie_low`` since ``caef15d``, which make-signoff-3
includes. With the 14 nets renamed in a second copy of the dev tile, the three
groups passed (metal-eco-trial-tile-2). A copy of the configuration without
the ``except`` list, kept outside the project, then failed ``frozen`` on the
seven layers of the new wiring, which shows that ``except`` names the net as
the check prints it. ``except`` can hold nets only, and its ``listed`` item
fails on a name that matches no change, so the spare that an ECO uses is
named in the reason. The dev build's top stopped after placement, and only its
synthesis ran then. It showed that synthesis names the top's net
``u_reg_bridge.revision[0]``, to which the change list and ``except`` were
corrected.

Misspelt nets
-------------

``connect`` creates a net that it does not find, so the top's old change list
would have left the bit's load without a driver and still routed. The patch
step now stops when a changed net keeps loads without exactly one driver. It
was seen to fail on the tile with the net given as ``regs.revision[0]``:

.. code-block:: text

   metal ECO: new net regs.revision[0]
   Error: metal_eco_patch.tcl, 139 metal ECO: net regs.metal_revision.value\[0\] has 1 loads and 0 drivers () after the change list

Prototype on release 1.0 (metal-eco-proto-tile, metal-eco-proto-top)
====================================================================

Before the spare cells existed, the stage ran on copies of the release 1.0
databases (make-signoff-2) with a logically neutral stand-in on each level,
one input pin moved from a buffer's output net to its input net. Each level
routed 2 nets with no violations, in 43 s (tile) and 78 s (top) on 3 threads,
and passed ``--only frozen,routing``. The tile's stand-in also passed ``drc``,
``lvs`` and ``timing``, at +15.697 ps setup (SS) against the release's
+15.698 ps. Equivalence was not run on the stand-ins, which match no RTL
change.

These runs settled two points. ``[frozen] layers`` lists the layers that are
held, not those that may change, so the configurations hold every layer that
carries wiring and name the ECO's nets under ``except``. A first run that
listed M1 to M5 failed on exactly those layers. Also, the scratch session must
start from the DEF. From the patched ``.odb`` the detailed router took the
old route's guides and stopped:

.. code-block:: text

   [ERROR DRT-0155] Guide in net reg_rdata[27] uses layer M6 (12) that is outside
   the allowed routing range [M2 (4), M5 (10)] with via access on [M1 (2)].
