===================
Metal-only ECO runs
===================

The metal-only ECO stage (``make metal-eco-tile`` and ``metal-eco-top``, see
``eco/README.rst``) reconnects placed cells on a copy of a routed level and
routes only the nets that the change list touches. Everything else must come
out of it with the same shapes, which sign-off's ``[frozen]`` check judges in
``signoff/cdr_tile_eco.toml`` and ``signoff/cdr_top_eco.toml``.

Prototype on release 1.0 (metal-eco-proto-tile, metal-eco-proto-top)
====================================================================

Release 1.0 has no spare cells, so the stage was first run on copies of the
release 1.0 databases (make-signoff-2) with a stand-in change on each level:
one input pin moved from a buffer's output net to the same buffer's input net.
The change is logically neutral and exists only to exercise the mechanics. It
is kept out of ``eco/``.

====================  ==============================  ==============================
                      tile                            top
====================  ==============================  ==============================
change                ``_34391_/A1``: ``net851`` to   ``_07583_/A``: ``net925`` to
                      ``_17198_`` (buffer place852)   ``net7974`` (buffer input926)
nets held as special  22,788                          15,403
special shapes        456,697 (38,044 of them         244,683
                      patches)
nets routed           2, on M2 to M4                  2, on M2 to M5, 33 um
router violations     0                               0
stage time, 3 threads 43 s                            78 s
====================  ==============================  ==============================

``diff`` of the tile's DEF before and after the stage shows only the
statements of ``_17198_`` and ``net851``, and the written netlist differs in
the one pin. The GDS came from the flow's merge step in the ECO folder, whose
log reads as the release's (no lost vias), and the top's merge took the tile's
ECO GDS.

Sign-off ran ``--only frozen,routing`` on both levels, with ``[frozen]``
holding every layer and the two changed nets of each level listed under
``except`` in a copy of the configuration kept outside the project:

.. code-block:: text

   PASS  frozen       19 of 19 items passed, 57 s            (tile)
           note: layer/M1: frozen.except allows 2 changes
   PASS  routing      6 of 6 items passed, 125 s
   PASS  frozen       25 of 25 items passed, 44 s            (top)
   PASS  routing      6 of 6 items passed, 90 s

The figures were ``cells_moved`` 0 and ``nets_rerouted`` 2 on each level, and
the top's clock trunk on M6 and M7 and its grid on M8 and M9 kept every shape.

Two things were settled by these runs. First, ``[frozen] layers`` lists the
layers that are held, not the layers that may change. The first tile run
listed M1 to M5 as the ECO's layers and failed on exactly those, for the two
changed nets:

.. code-block:: text

   FAIL  frozen       9 of 16 items passed, 71 s
           fail layer/M1: 2 changes: _17198_ (VIA12 new at 21.519 23.337), net851 (VIA12 new at 21.933 23.265)

The configurations therefore hold every layer that carries wiring and name
the ECO's nets under ``except``, which also catches a neighbour moved on the
ECO's own layers. Second, the scratch session must start from the DEF. Run
from the patched ``.odb`` with the top layer at M5, the detailed router took
the old route's guides and stopped before routing anything:

.. code-block:: text

   [ERROR DRT-0155] Guide in net reg_rdata[27] uses layer M6 (12) that is outside
   the allowed routing range [M2 (4), M5 (10)] with via access on [M1 (2)].

The tile's stand-in was then judged with ``--only
frozen,routing,drc,lvs,timing`` (8 minutes on 3 threads), and every check
passed. Its worst setup slack at SS was +15.697 ps against the release's
+15.698 ps, and its worst hold slack at FF +11.502 ps as in the release. The
DRC deck ran on 36 of the die's 56 windows, as it does on the release, so it
may not have covered the new wires. Equivalence was not run on the
stand-ins, which match no RTL change, and the top's stand-in ran no DRC, LVS or
timing.
