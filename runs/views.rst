==============================
Tile views against flat timing
==============================

The top's sign-off times ``cdr_top`` with its sixteen tiles as the tile's
Liberty view, and the integrator times the chip the same way. In release 1.0
the view was optimistic. make-signoff-2 read the decision loop, from the east
copy of the word carry through tile 15 to its west copy, at +73.5 ps through
the views and at +44.9 ps flat, so the view was 28.6 ps optimistic at SS. Release
1.1 allows the slack through the view to exceed the flat slack by at most
5 ps on every path group across the tile's edge, for setup and hold at SS,
TT and FF (review row R2). The comparison is ``make checks``, which writes
``runs/views_func.rst`` and ``runs/views_shift.rst``.

Why the view was optimistic
===========================

The release 1.0 view was ``write_timing_model``'s model of the routed tile,
written from the tile's SDC without ``set_driving_cell``. It had four
faults:

* ``write_timing_model`` gives every arc one value, found at the input slew
  that the constraints put on the pins. Without the driving cell there was
  none, so every check and arc was found with an ideal edge. The top's edges
  at the tile pins are slow (140 to 282 ps on ``word_carry`` of tiles 0
  and 15 at SS, on make-signoff-3's databases in run views-cause-1).
* It sets the derates aside. The top derates a view's arcs as it derates its
  own cells, but not its checks, so the tile's setup and hold lost the 5% of
  the clock and data paths inside the tile.
* It takes the maximum path for every arc, so hold through the tile was timed
  with the slow arc.
* It leaves out the clock-to-output arc of an output that an input also
  reaches. ``carry_out`` is driven by registers and by ``word_carry``, so its
  register paths went untimed at the top.

The release 1.0 databases are no longer at hand, so we measured the effect
on make-signoff-3's routed tile instead (run views-cause-1, in a scratch
folder). Its SS view was written three ways: with release 1.0's
``abstract.tcl`` (r10), as ``write_timing_model``'s model alone before
characterization, which is the first step of release 1.1's script (m11),
and as make-signoff-3 built it (r11). The top was timed through each at SS
with the same netlists, SPEF and constraints as the release's own
comparison. Flat slack and view minus flat, in ps:

============  ==========  =========  =========  ========  =========  ========  =========  ========
Group         Flat setup  Flat hold  r10 setup  r10 hold  m11 setup  m11 hold  r11 setup  r11 hold
============  ==========  =========  =========  ========  =========  ========  =========  ========
adc_sample    +768.2      +106.5     +25.4      +12.9     +25.3      +13.1     +0.4       +1.3
carry_table   +256.7      +190.9     +56.2      +20.2     +55.9      +20.5     +1.6       +1.9
word_carry    +95.1       +271.8     +51.1      +16.3     +51.1      +16.3     +0.7       +1.1
register_bus  +233.7      +117.4     +34.5      +14.2     +34.2      +14.5     +1.3       +1.8
tile_reset    +696.7      +139.8     +39.8      +6.4      +39.4      +6.6      +0.8       +1.2
adc_valid     +201.5      +216.2     +73.8      +11.4     +73.7      +12.0     +1.7       +1.9
scan_in       +292.0      +86.1      +24.9      +8.7      +24.8      +9.0      +2.3       -1.9
carry_out     +113.0      +312.8     +27.2      +326.4    +25.7      +327.6    +0.3       +0.3
spec_map      +440.4      +144.5     +11.7      +4.4      +10.5      +5.4      +1.2       -0.1
vote_sum      +342.0      +117.7     +7.2       +4.8      +6.0       +5.9      +1.1       +0.4
reg_rdata     +501.2      +69.2      +8.5       +7.9      +7.3       +9.0      +2.9       +0.7
dec_symbol    +242.8      +197.9     +8.6       +15.6     +7.5       +16.6     -1.9       +3.8
scan_out      +415.3      +103.7     +8.6       +8.9      +7.4       +9.9      -2.0       +4.2
============  ==========  =========  =========  ========  =========  ========  =========  ========

Written the release 1.0 way, the view is up to 73.8 ps optimistic in setup
(``adc_valid``) and 51.1 ps on ``word_carry``, which carries the decision
loop into the tile. The 326 ps on ``carry_out`` hold is the missing arc.
Through r10 the worst hold path at ``carry_out`` runs from
``u_carry.carry_table[121]`` through the tile's combinational arc, and
through r11 it starts at the tile's own clock-to-output arc, as the flat
path does. The model that release 1.1's script writes first, at a 5 ps
edge, is no better than r10, so the gain comes from the characterization.

We had also suspected the flat reference. Release 1.0 read the top's SPEF
and then the tile's SPEF once for each instance, and we expected the nets
across the tile's edge to lose one half of their parasitics. In
views-cause-1 at SS, that reading gives every boundary group within 0.6 ps
of the joined reading, and ``carry_out[30]`` (tile 15 to the top) carries
7.84 fF of wire read apart and 7.93 fF joined. We therefore take release
1.0's flat figure to stand, and the 28.6 ps to be the view's.

A mini tile of 17 cells with the tile's port names, under a top that drives
it through 6 fF wires (143 ps at ``word_carry`` at SS), shows the same
(run views-mini, in a scratch folder). Over SS, TT and FF its r10 view was
up to 22.7 ps optimistic in setup and 45.8 ps in hold, both on
``carry_out``, and its r11 views at most 1.3 ps in either mode. With the
tile's cells and nets not derated, flat ``carry_out`` gained 4.2 ps of setup
and 8.7 ps of hold at SS, which is the share of the derates there.

The fixes
=========

``flow/common/abstract.tcl`` writes each view in a session of its own mode
and corner and then characterizes the routed tile with its own derates in
place. The setup and hold of every input are found at data slews of 5, 20,
50, 100, 200 and 400 ps and clock slews of 5, 20, 40 and 80 ps at
``dsp_clk``, and ``flow/common/view_tables.py`` writes them as tables over
both. The combinational and clock-to-output arcs are found without derates
at the same slews, at the maximum and the minimum, and each arc is written
twice, as a late table that the timer takes for setup and an early one that
it takes for hold (the early arc carries an always-true ``sdf_cond``, because
OpenSTA keeps only the first of two arcs that match otherwise). An output
that ``write_timing_model`` left without its clock-to-output arc gets one,
with the load dependence of its combinational arc. The top's views are not
characterized and keep the model's arcs at a 5 ps edge.

``checks/flat_spef.py`` splits both levels' SPEF into the top's own nets,
the tile's own nets and the nets across the tile's edge, which it joins at
the tile pin and writes whole under the top's net name.

Shift views
===========

In shift, ``scan_en`` holds every clock gate's SE at 1, and the ASAP7 clock
gate then passes no rising edge in OpenSTA, so the registers behind the
gates would lose their clock and every arc through them. The shift views are
written from the shift SDC with SE held at 0 on the gates' own pins, which
passes the clock as the gate does in shift, and with ``scan_en`` freed so
that it gets its own setup and hold. In make-signoff-3 that held SE on 22
clock gates in the tile and 24 at the top. Flat shift timing at SS and FF
holds the gates' SE the same way and is compared with the shift views.

Supply pins
===========

``view_tables.py`` gives every view, of both levels, a ``voltage_map`` for
VDD at the corner's voltage (from the kit's Liberty of that corner) and VSS
at 0 V, ``pg_pin`` groups for VDD (primary power) and VSS (primary ground),
and ``related_power_pin`` and ``related_ground_pin`` on every signal pin.

Hand-off checks
===============

Before ``make handoff`` copies anything, it checks every Liberty view for
its library name, its corner's voltage and temperature, the voltage map,
both ``pg_pin`` groups, its pins against the abstract LEF, the related
supplies of every pin, the clock pins of its mode, setup and hold arcs on
every input that the mode does not hold, an arc on every output and a
clock-to-output arc on every ``scan_out``. The tile's checks must be tables
over the pins' slews. The SDC that each view was written from may not set a
driving cell and must give the mode's clocks, and a shift view's SDC must
hold every clock gate's SE at 0 and leave ``scan_en`` free. Six views a
level are expected, both modes at SS, TT and FF. If one check fails, nothing
is collected.

``make handoff-bad`` gives the check the tile's TT view without its supply
pins. It was run once on the views of dev-tile-11 (the working tree that
became ``caef15d``) in a scratch folder, and failed as it must:

.. code-block:: text

   handoff: FAIL .../checks/handoff_bad/cdr_tile/views/cdr_tile_TT.lib: pg_pin groups none, expected VDD primary_power and VSS primary_ground
   handoff: 1 fault(s), nothing collected

Release 1.1 (make-signoff-3)
============================

make-signoff-3 is one ``make signoff`` from a clean clone of ``5bc1ceb``.
Its ``make checks`` failed on the functional comparison, and its ``make
handoff`` failed on the top's views. Both are faults of the checks, as
below, and the release fails on them until the comparison is fixed and run
again.

Functional comparison
---------------------

``runs/views_func.rst`` is make-signoff-3's table. Worst view minus flat of
any group, in ps:

======  ==================  ==================  ======
Corner  Setup               Hold                Result
======  ==================  ==================  ======
SS      +2.9 (reg_rdata)    +4.2 (scan_out)     pass
TT      +4.8 (scan_in)      +6.1 (scan_out)     FAIL
FF      +8.7 (scan_in)      +7.7 (scan_out)     FAIL
======  ==================  ==================  ======

.. code-block:: text

   view_table: FAIL dec_symbol hold at TT: view +143.7 ps, flat +137.9 ps, +5.8 ps optimistic
   view_table: FAIL scan_out hold at TT: view +76.1 ps, flat +70.0 ps, +6.1 ps optimistic
   view_table: FAIL scan_in setup at FF: view +488.7 ps, flat +480.0 ps, +8.7 ps optimistic
   view_table: FAIL dec_symbol hold at FF: view +111.7 ps, flat +104.3 ps, +7.4 ps optimistic
   view_table: FAIL scan_out hold at FF: view +58.9 ps, flat +51.2 ps, +7.7 ps optimistic
   CHECK flat_timing FAIL

The three failing groups are the only ones whose worst path runs between a
tile pin and a port of the top with nothing in between (``scan_in`` from the
top's ports, ``dec_symbol`` and ``scan_out`` to them). Their other check is
off by about as much the other way (``dec_symbol`` and ``scan_out`` setup
-8.3 ps at FF, ``scan_in`` hold -6.4 ps), which points at the ports' budgets
rather than at the view. The top's SDC counts those budgets from the register nearest
the mean insertion delay of ``dsp_clk`` (``at_mean_arrival``). Through the
views that mean is taken over the top's own registers, and flat over the
tiles' registers as well, so the two runs count from different registers:

=====================  ==============================================  =============  ============
Run at FF              Reference register                              Early arrival  Late arrival
=====================  ==============================================  =============  ============
Tiles as views         ``u_reg_bridge.group_rdata[2][27]``             282.2 ps       322.1 ps
Flat                   ``g_tile[9].u_tile/edge_stats.count[165]``      289.4 ps       330.5 ps
=====================  ==============================================  =============  ============

The data paths agree. On ``dec_symbol`` hold at FF the arrival at the port
is 401.83 ps through the view and 401.70 ps flat, and the 7.2 ps
difference in the reference's early arrival makes up the rest. To confirm
it, we timed flat at TT and FF again with the view run's reference
registers written into a scratch copy of the top's SDC (run
views-reference-1). The worst view minus flat then came to +2.8 ps setup
and +1.8 ps hold at TT, and +2.9 ps setup and +1.3 ps hold at FF, and the
five failing groups to between -0.4 and +0.3 ps.

The views therefore hold within 5 ps of flat, but the comparison does not
show it. It has to time both runs against the same budgets, for example by
having the flat run take the reference registers that the view run chose,
and then run again on the release's databases.

Shift comparison
----------------

make-signoff-3 has no shift table, because ``make checks`` stopped at the
failed functional comparison before ``check-flat-shift`` ran.
``runs/views_shift.rst`` comes from a later run of ``check-flat-shift`` on
make-signoff-3's databases, which the table calls "unnamed". It fails on
the same groups by the same amounts, since their paths and budgets do not
change with the mode. We did not time shift flat again from the view run's
registers.

======  ==================  ==================  ======
Corner  Setup               Hold                Result
======  ==================  ==================  ======
SS      +2.9 (reg_rdata)    +4.2 (scan_out)     pass
FF      +8.7 (scan_in)      +7.7 (scan_out)     FAIL
======  ==================  ==================  ======

The comparison seen to fail
---------------------------

``make check-flat-views-bad`` makes every arc into ``carry_out`` of the SS
view 20 ps faster and must fail on ``carry_out`` setup. It was run once on
make-signoff-3's databases and views, with its outputs in a scratch folder
(run views-bad-1), and failed as it must:

.. code-block:: text

   shift_arc: 512 lines of 22 arcs into carry_out[[]*[]] moved by -20 ps in .../checks/views_bad/cdr_tile_SS.lib
   view_table: FAIL carry_out setup at SS: view +134.2 ps, flat +113.0 ps, +21.2 ps optimistic

Hand-off
--------

make-signoff-3's ``make handoff`` found no fault in the tile's six views and
failed on all six of the top's, so nothing was collected:

.. code-block:: text

   handoff: FAIL .../build/cdr_top/views/cdr_top_SS.lib: input apb_paddr[0] lacks hold_rising and setup_rising arcs (found none)
   handoff: 6 fault(s), nothing collected

The check reports the first fault of each view. ``apb_paddr[0]`` and
``apb_paddr[1]`` are the only pins of the top's views without their arcs,
in every mode and corner, and the RTL leaves both unused (a byte address
whose bits 1:0 are ignored). The views were right and the check was wrong,
and before the release it had been run on the tile's views only. Since
``a2c8b29`` an input without arcs passes when the routed netlist connects
it to no cell, and the check then passed on make-signoff-3's databases, as
the record "Closure" gives in its section "Timing and views".

What was not checked
====================

* Release 1.0's own view against release 1.0's databases. The r10 column
  above is release 1.0's script on release 1.1's tile.
* The shift views at TT, which have no flat shift run.
* The top's own views against a flat chip, which does not exist here.
* In the joined reading, the 38 tile outputs that the top leaves open
  (``carry_out`` of tiles 0 to 14 and ``spec_map`` of tile 15) have no
  parasitics on their drivers, where read apart they have them. Nothing at
  the top loads these nets, so no timed path changes, but
  ``checks/flat_spef.py`` does not keep the tile's part of these nets as it
  should.
