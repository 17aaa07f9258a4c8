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
the next site, and the RTL patch gives the wrapper ``VALUE = 8'h01``. It ran on
copies of the dev build of the release 1.1 candidate (the tile's
``6_final.odb`` of 09:51 UTC, 21 December), in a build folder of its own with
``NUM_CORES=4`` and ``signoff run -j 4``. The trial is not released.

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
Both TIEHI cells have VDD and VSS connected in the routed database, and the
synthesis of the patched RTL differs from the build's synthesis in bit 0's tie
cell only, on both levels.

Tile (metal-eco-trial-tile-1)
-----------------------------

The stage held 23,254 nets as 464,903 special shapes and routed the one
changed net. The detailed router reported 5 violations after its first pass
and none after the second, and the stage took 2 min 16 s. A ``diff`` of the
DEF before and after shows only the net's statement, and the netlist differs
only in the pins of the two tie cells.

==========================  =======================  =========================
                            base (build's tile)      ECO
==========================  =======================  =========================
wiring of the changed net   0.18 um on M2 and M3,    0.68 um on M2 to M4,
                            4 vias (V1, V2)          6 vias (V1 to V3)
router violations           --                       0
setup slack, SS, func       +18.889 ps               +18.889 ps
hold slack, FF, func        +11.010 ps               +11.010 ps
setup slack, SS, shift      +5,536.7 ps              +5,536.7 ps
wire capacitance, SS        18.37408 pF              18.37421 pF
==========================  =======================  =========================

The base figures come from ``signoff run signoff/cdr_tile.toml --only
equiv,timing`` on the same copy of the build (metal-eco-trial-tile-base).
Sign-off of the ECO with ``--only frozen,equiv,routing,drc,lvs,timing`` took
17 minutes and failed:

.. code-block:: text

   ERROR equiv        0 of 1 items passed, 83 s
           error run: yosys exited with 1: .../layout/final.v:106991: ERROR: Cannot add cell
           `\spare_0_tie' because a signal with the same name was already created at .../layout/final.v:22879.7-22879.18!
   ERROR frozen       0 of 1 items passed, 120 s
           error run: yosys exited with 1: .../frozen/start.v:132779: ERROR: Cannot add cell `\spare_0_tie' ...
   FAIL  parasitics   0 of 3 items passed, 178 s
           fail SS: 14 of 23255 loaded nets have no or partial parasitics (unrouted or open?): spare_13_tie, ...
   PASS  slack        30 of 30 items passed, 180 s
   PASS  lvs          7 of 7 items passed, 212 s
   PASS  routing      6 of 6 items passed, 268 s
   PASS  drc          3 of 3 items passed, 999 s
           note: the deck ran on 36 of the die's 56 windows; --seed draws others
   SIGNOFF FAIL cdr_tile_eco (not signed off): 10 passed; failed: equiv, frozen, parasitics

All three failures come from the dev build and not from the ECO. The
build's spares gave each cluster's tie net the name of its TIELO
(``spare_N_tie``), which Verilog does not allow for a net and a cell of one
module, and which the SPEF reader takes for the cell's pins. The base failed
``equiv`` and ``parasitics`` in exactly the same way. The spares now name these
nets ``spare_N_tie_low``. To judge the ECO without waiting for a new tile, the
14 tie nets of a second copy of the base were renamed so in the database, and
the stage and sign-off ran again on it (metal-eco-trial-tile-2). The new
wiring came out the same, and the checks that had failed passed:

.. code-block:: text

   PASS  equiv        5 of 5 items passed, 83 s
           note: compared only with scan_en = 0
   PASS  frozen       19 of 19 items passed, 89 s
           note: layer/M1: frozen.except allows 1 changes
           (the same note for V1, M2, V2, M3, V3 and M4)
   PASS  parasitics   3 of 3 items passed, 151 s
   PASS  slack        30 of 30 items passed, 151 s
   SIGNOFF PARTIAL cdr_tile_eco (not signed off): 10 passed

``[frozen]`` gave ``cells_moved`` 0 and ``nets_rerouted`` 1. It also counts
one cell added and one removed, which we take to be the TIEHI, now connected,
and the TIELO, now open. Its netlists differ in those two pins only, and
``placement`` and ``base_layers`` show no change. With the ``except`` list
removed, in a copy of the configuration kept outside the project, the same
run failed on the seven layers of the new wiring, which shows that ``except``
names the net as the check prints it:

.. code-block:: text

   FAIL  frozen       11 of 18 items passed, 93 s
           fail layer/M1: 1 changes: regs.metal_revision.value[0] (VIA12 new at 26.757 51.111)
           fail layer/V3: 1 changes: regs.metal_revision.value[0] (VIA34 new at 26.469 50.988)
           fail layer/M4: 1 changes: regs.metal_revision.value[0] (VIA34 new at 26.469 50.988)

``except`` can hold nets only. Its ``listed`` item fails on a name that
matches no change, so the spare that an ECO uses is named in the reason.
Three of the 36 DRC windows in the first run contain the new wiring. Routing,
DRC and LVS were not run again on the renamed copy, whose wiring is that of
the first run.

Top
---

Not run. The dev build's top stopped after placement, so no routed top
existed for the trial. ``make metal-eco-synth-top`` ran, and the change list
and ``[frozen] except`` of the top were corrected from
``u_reg_bridge.u_metal_revision.value[0]`` to the net that synthesis writes,
``u_reg_bridge.revision[0]``. The placed top holds that net, the TIELO and
``spare_revision_high_0`` beside it.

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
