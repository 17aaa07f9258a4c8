=======
Closure
=======

After signoff-top-4 the tile was signed off and the top missed by one routing
marker, with hold at FF met by only +0.6 ps in sign-off and +0.1 ps in flat
timing. This record covers the routed ECO stage that closed both, and the
clean ``make signoff`` that rebuilt both levels with it.

Routing marker
==============

The sign-off routing check of signoff-top-4 reported::

   Corner Spacing/M4: net3872 and net6686 at 557.545 14.820 um

Detailed routing had ended with no violation. The two nets meet where
net6686, a scan-enable net of the APB register block, jogs one track on M4
between two VIA34, and the router added a patch at the end of the jog
(``NEW M4 ( 557469 14844 ) RECT ( 0 -12 64 12 )`` in the DEF). The patch
ends 24 nm left of and 24 nm above the VIA34 enclosure of net3872, one track
below. That is 34 nm corner to corner, and the technology LEF asks for 40::

   PROPERTY LEF58_CORNERSPACING "
     CORNERSPACING CONVEXCORNER CORNERONLY 0.048
     WIDTH 0.0 SPACING 0.04 ;

So the router was given the rule, and its own check (``drt::check_drc``) finds
the marker on the written database, but the router's final count did not
include it. The same check on the whole routed top found 114 markers, 12 of
them between two nets, and sign-off judged one of the twelve. The one other
pair that we read (net1122 and net4081 on M3) was also a patch beside another
net's wire.

There is no setting of the router that leaves these patches out, so the fix
is an ECO stage in make on the routed database (``flow/common/eco.tcl``):

1. The router's check runs on the whole die in a session of its own, and the
   nets of every marker between two signal nets are taken from its report. A
   clock net keeps its wiring when it meets a signal net.
2. Those nets, and the nets that the hold repair below changes, lose their
   wires, and detailed routing runs again on their global-route guides. It
   must end with no violation of its own.
3. The check runs again on the written database and its count is reported.

Two things went wrong on the way, both in a scratch copy of route-top-7:

* Run in the ECO's own session after extraction, the check read 62,437
  markers, against 114 on the same database in a fresh session, and the ECO
  then rerouted 7,127 nets. Extraction and the check now run in sessions of
  their own (``flow/common/eco_side.tcl``).
* On the tile, detailed routing stopped one minute in with ``[ERROR
  DRT-1231] Pin adapt.accumulator\[95\]$_SDFFE_PP0P_/SI does not have access
  point``, a flop whose SI net had just gained a hold buffer. New buffers now
  keep a site free on each side, and if the router still stops at a pin, the
  nets of that cell lose their wires and routing starts again.

Hold at FF
==========

The thin paths were scan links between the capture flops of neighbouring
tiles, for example ``u_capture.g_tile[5].tile_sample[50]`` to
``g_tile[6].tile_sample[0]`` (+0.6 ps in signoff-top-4). Each tile's capture
flops hang from that tile's tap, and below the taps the tree builder made
subtrees of different depth: tile 6's capture group went through two levels
of 16 and 19 sinks, tile 5's through 8 and 13. From the last common buffer
the capturing clock took 142.8 ps and the launching one 111.7 ps at FF, of
which about 13 ps is the 5% derate on each side. The flow repairs hold to 20
ps on estimated parasitics after the tree, and after extraction the links
kept well under 1 ps.

The same ECO stage therefore extracts the routed block, reads the SPEF for
each corner, and runs ``repair_timing -hold`` to a margin of 10 ps on the top
and 12 ps on the tile, whose paths read 1 to 2 ps worse in flat timing than
alone. The chain order, which sets which way each link crosses between
groups, was left as it was: the repair added only 7 buffers on the top in
make-signoff-1.

Results
=======

The ECO was first run in a scratch folder on the route-top-7 and route-tile-2
databases (eco-top-1, eco-tile-1), and sign-off's routing and timing checks
were run on each result (signoff-eco-top-1, signoff-eco-tile-1). Then one
``make signoff`` from a clean checkout of ``0aa9d02`` rebuilt both levels with
it (make-signoff-1). The tile's rebuild matched route-tile-2 up to the ECO,
marker for marker. The top's did not, because it was built on the new tile's
views.

=================================  ==================  ===============  ===============
Figure                             Before              Scratch ECO      make-signoff-1
=================================  ==================  ===============  ===============
Top routing markers, sign-off      1 (signoff-top-4)   0                0
Top hold at FF, sign-off           +0.6 ps             +7.1 ps          +10.2 ps
Top setup at SS, sign-off          +53.5 ps            +51.6 ps         +66.2 ps
Tile hold at FF, sign-off          +5.1 (signoff-t-3)  +11.5 ps         +11.5 ps
Tile setup at SS, sign-off         +15.7 ps            +15.7 ps         +15.7 ps
Flat hold at FF                    +0.1 ps             --               +10.2 ps
Flat setup at SS (decision loop)   +22.5 ps            --               +44.9 ps
Electrical (slew, cap, fanout)     met                 --               met
=================================  ==================  ===============  ===============

In make-signoff-1 the ECO stage did this on each level:

========================================  ==================  ==================
ECO stage                                 Tile                Top
========================================  ==================  ==================
Rule check before: markers, between nets  300, 21             107, 10
Hold at FF before, ECO extraction         +4.8 ps             +5.5 ps
Hold buffers added                        120                 7
Nets rerouted                             836                 32
Rule check after: markers, between nets   286, 6              98, 4
Hold at FF after, ECO extraction          +11.5 ps            +10.0 ps
Setup at SS after, ECO extraction         +15.7 ps            +66.2 ps
========================================  ==================  ==================

With the tiles as their views, the top's worst setup path is now the phase
code, ``u_loop_filter.phase`` to ``pi_code[3]`` at +66.2 ps (it was +79.2 ps
in signoff-top-4, and its registers' clock now arrives about 9 ps later). The
decision loop follows at +73.5 ps, from ``u_carry.word_carry_east[0]``
through tile 15 to ``u_carry.word_carry_west[1]`` (+53.5 ps in signoff-top-4).
Flat, the decision loop is the worst path, at +44.9 ps against +22.5 ps
before, with the top rebuilt on the new tile's views; we have not traced
which part of the path gained. The worst hold in sign-off and flat is now an
APB write-data input (``apb_pwdata[25]`` to ``u_apb_regs.held_wdata[25]``,
+10.2 ps) rather than a scan link.

What was not settled
====================

* The router's check still reports markers after the ECO (286 on the tile
  and 98 on the top, 6 and 4 of them between two nets) that sign-off does
  not judge. The ECO reroutes once and does not repeat until the check is
  empty, because most of its markers are not sign-off's, and one reroute
  brought the count only from 107 to 98 on the top.
* The chain order, which was the other fix at the cause, was not tried.
* In make-signoff-1 the whole runs' ``lock`` check read "not applicable",
  because the clean checkout had no locked limits beside it. CI checks the
  lock on every landing.
* make-signoff-1's own per-corner reports came from the scripts of its
  commit, which left the registers behind the tiles' clock gates untimed in
  shift. The committed table (runs/corner_timing.rst) was written from the
  same databases with the scripts of commit ``2a968e3``, which time them.

make-signoff-1
==============

One ``make signoff NUM_CORES=8`` from a clean clone of ``0aa9d02`` with an
empty build folder, from 19:45 to 22:37 (2 h 51 min). Its summary::

   tile             pass    52 min
   signoff_cdr_tile pass    19 min   (beside the top's build)
   top              pass    68 min
   checks           pass    25 min   (beside the top's sign-off)
   handoff          pass     0 min
   signoff_cdr_top  pass    36 min
   corner_reports   pass    26 min   (beside the top's sign-off)
   fourstate        pass     0 min
   MAKE SIGNOFF PASS

and the two verdicts::

   SIGNOFF PASS cdr_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cdr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The routed top and tile (the flow's final pictures). make-signoff-1 and
make-signoff-2 wrote the same pictures, byte for byte. The files shown here
are now make-signoff-3's, of release 1.1:

.. image:: cdr_top_routed.png

.. image:: cdr_tile_routed.png

Both runs wrote their figures to runs/signoff.csv (``--record``). Because
the tile's run rewrote that file in the checkout before ``make handoff`` ran,
the hand-off manifest gives the commit as ``0aa9d02+``; no source file
differed.

Release runs
============

``signoff run --release`` was then run on make-signoff-1's databases. The
tile passed (release-tile-1)::

   SIGNOFF PASS cdr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The first run of the top (release-top-1) ran from the working checkout with
``-D build=`` pointed at make-signoff-1's build folder, and failed two
checks::

   FAIL  levels       0 of 1 items passed
           fail cdr_tile: no run of its own has judged this GDS
   FAIL  record       16 of 17 items passed
           fail power_mw: 6.2278, recorded as 60.981 (within 1.22)

The tile's own sign-off run is looked for in the checkout's sign-off folder,
which held the older signoff-tile-3 on the route-tile-2 GDS. Without the
tile's run, the top's power left out the sixteen tiles' 3.42 mW each. Run
again from make-signoff-1's own checkout (release-top-2), it gave::

   SIGNOFF PASS cdr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.0
===========

Two changes to ``make signoff`` came before the release run. It now applies
the release bars to both levels once their recorded sign-off runs have
passed, and it hands the commit it read before building to ``make handoff``,
so that the manifest no longer carries the plus. Release 1.0 is commit
``d956b03``. make-signoff-2 ran ``make signoff`` from a clean checkout of it,
beside a copy of the locked limits, with an empty build folder and 8 threads
(3 h 21 min)::

   tile             pass   47 min
   signoff_cdr_tile pass   20 min   (beside the top's build)
   top              pass   65 min
   checks           pass   24 min   (beside the top's sign-off)
   handoff          pass    0 min
   signoff_cdr_top  pass   38 min
   corner_reports   pass   29 min   (beside the top's sign-off)
   fourstate        pass    0 min
   release_cdr_tile pass   17 min   (beside the top's release run)
   release_cdr_top  pass   36 min
   MAKE SIGNOFF PASS

The tile and top netlists are byte for byte those of make-signoff-1, and so
are the final summaries, the ECO reports, the project's checks, the figures
written to runs/signoff.csv and the per-corner table, apart from its run
name. The GDS files differ only in their time stamps. The ``lock`` check,
which had nothing to compare in make-signoff-1's checkout, passed on both
levels. The hand-off manifest gives commit ``d956b03`` for all 18 views.

Excerpt of the top's release run (build/signoff_logs/release_cdr_top.txt)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        30 of 30 items passed, 67 s
   PASS  mutants      2 of 2 items passed, 1344 s
   PASS  drc          3 of 3 items passed, 2145 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cdr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The floorplan summary gained the specification's cell caps after the release
commit (42,000 cells a tile and 30,000 at the top), because sign-off's size
check reads its ``cells`` setting as the expected count of synthesised cells
and allows 1.5 times it. Run from the later commit on make-signoff-2's
databases, it passed::

   floorplan_summary: cells tile 22812 (cap 42000), top 13466 (cap 30000), all 378458
   CHECK floorplan_summary PASS

With caps of 20,000 and 30,000 (``make check-floorplan-summary-bad``) it
failed, as it must.

Release 1.1
===========

Release 1.1 adds spare clusters and metal revision fields to both levels,
rebuilt views and the marker classification of the routed ECO stage. It is
commit ``5bc1ceb``. make-signoff-3 ran ``make signoff`` from a clean
checkout of it, beside a copy of the locked limits, with an empty build
folder and 8 threads, from 10:18, with the top's sign-off done at 15:10::

   fourstate        FAIL     0 min   (written at 10:18 by the stopped start)
   release_cdr_tile SKIP             (the same)
   release_cdr_top  SKIP             (the same)
   tile             pass   103 min
   signoff_cdr_tile pass    30 min   (beside the top's build)
   top              pass   117 min
   checks           FAIL    37 min   (beside the top's sign-off)
   handoff          FAIL     0 min
   corner_reports   FAIL     8 min
   signoff_cdr_top  pass    72 min
   fourstate        pass     0 min
   release_cdr_tile pass             (SIGNOFF PASS cdr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults)
   release_cdr_top  --               (26 groups passed, still running at the stop; no verdict recorded)

and the two verdicts::

   SIGNOFF PASS cdr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cdr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off passed on both levels, so the release bars ran too, but with the
failed checks the run ends MAKE SIGNOFF FAIL, and release 1.1 is not
declared.

Two earlier starts of the same run were stopped. The first, at ``f94672e``,
was stopped after 34 minutes when sign-off's timing run on the development
build of the tile (dev-tile-11) found the 14 spare tie nets without
parasitics (runs/spares.rst). The second, at ``caef15d``, was stopped after
14 minutes, because the flat SPEF script of that commit stopped on tile
pins that the top leaves open (tile 15's ``spec_map`` and the ``carry_out``
of tiles 0 to 14), and the flat timing of ``make checks`` would have
failed. The second start's shell outlived its stop by a few seconds and
wrote three lines into make-signoff-3's summary and log, which is why the
summary begins with a ``fourstate`` failure and two skipped release steps
time-stamped 10:18. They belong to the stopped start. make-signoff-3's own
lines follow them.

The runs were slower than release 1.0's (tile 103 against 47 minutes, top
117 against 65), because the development runs and the trial ECO shared the
machine. The tile's ECO stage also had more to do: 156 hold buffers and
1,139 nets rerouted, against 120 and 836.

ECO stage
---------

========================================  ==================  ==================
ECO stage, make-signoff-3                 Tile                Top
========================================  ==================  ==================
Rule check before: markers, between nets  313, 29             112, 9
of which real (not at a check-tile edge)  0                   0
Hold at FF before, ECO extraction         +2.1 ps             +9.5 ps
Hold buffers added                        156                 6
Nets rerouted                             1,139               16
Rule check after: markers, between nets   304, 28             115, 9
of which real                             0                   0
Hold at FF after, ECO extraction          +11.0 ps            +10.3 ps
Setup at SS after, ECO extraction         +18.9 ps            +59.5 ps
========================================  ==================  ==================

Every marker of the router's own check lies on a side of the checker's tiles
on both levels, before and after the reroute, so no round beyond the first
was needed. The rules are Corner Spacing, LEF58 end-of-line keep-out and
spacing, Metal Spacing and Min Width on M2 to M5.

The scan chains are stitched before the spares are created, so they come out
of release 1.1 as in release 1.0, and the order of the top's chains was not
changed. The top's ECO added 6 hold buffers, against 7 in release 1.0.

Timing and views
----------------

=================================  ==================  ==================
Figure                             Release 1.0         1.1 candidate
=================================  ==================  ==================
Tile setup at SS, sign-off         +15.7 ps            +18.9 ps
Tile hold at FF, sign-off          +11.5 ps            +11.0 ps
Top setup at SS, sign-off          +66.2 ps            +59.5 ps
Top hold at FF, sign-off           +10.2 ps            +10.3 ps
Flat setup at SS, worst            +44.9 ps (loop)     +59.5 ps
Flat decision loop at SS           +44.9 ps            +113.0 ps
Flat hold at FF                    +10.2 ps            +9.9 ps
=================================  ==================  ==================

The flat decision loop reads +113.0 ps at SS against release 1.0's +44.9
ps. The candidate's flat timing joins every boundary net's parasitics at the
tile pins (``checks/flat_spef.py``), but reading the two SPEF files apart, as
release 1.0 did, moved every boundary group by under 0.6 ps (runs/views.rst),
so that does not explain the gain, and its cause was not traced. Flat hold
at FF came out at +9.9 ps, 0.1 ps under the 10 ps kept by release 1.0.

The view-against-flat table (runs/views_func.rst) failed on five groups:

.. code-block:: text

   view_table: FAIL dec_symbol hold at TT: view +143.7 ps, flat +137.9 ps, +5.8 ps optimistic
   view_table: FAIL scan_out hold at TT: view +76.1 ps, flat +70.0 ps, +6.1 ps optimistic
   view_table: FAIL scan_in setup at FF: view +488.7 ps, flat +480.0 ps, +8.7 ps optimistic
   view_table: FAIL dec_symbol hold at FF: view +111.7 ps, flat +104.3 ps, +7.4 ps optimistic
   view_table: FAIL scan_out hold at FF: view +58.9 ps, flat +51.2 ps, +7.7 ps optimistic

These five are the groups whose worst path runs straight between a tile pin
and a top port. The top's SDC counts its port delays from the register
nearest the mean clock arrival. The flat session, which sees the tiles'
registers too, picks another register than the session through the views
(at FF ``g_tile[9].u_tile/edge_stats.count[165]`` against
``u_reg_bridge.group_rdata[2][27]``), while the data paths agree to 0.13 ps.
Timed flat from the view session's registers (run views-reference-1), every
group came within 2.9 ps for setup and 1.8 ps for hold. The comparison must
count both sessions from one reference before the bar can be judged, so the
table's failure is a fault of the check, and it stays listed in
``signoff/pending`` until a run passes it.

``make checks`` stops at the first failing check, so scan flush and flat
timing ran inside make-signoff-3 and the flat shift timing, clock tree and
floorplan checks did not. They were run afterwards on make-signoff-3's
databases from commit ``a2c8b29`` (flat shift timing failed, with three groups of the shift view more than
5 ps optimistic at FF and flat shift hold at +8.1 ps; the clock tree, the
floorplan summary with its spare census and the floorplan rules of both
routed levels passed, with the tile at 57.6%). The hand-off check failed
on the top's views for ``apb_paddr[1:0]``, which the RTL leaves unread and
which therefore have no arcs, and the per-corner reports stopped on the
spare flops' tied clock pins. Both scripts were fixed in ``a2c8b29``; the
hand-off check then passed on make-signoff-3's databases (24 files, both
levels). The per-corner reports of the tile and the top were then written
from ``a2c8b29``, but their flat part stopped, because the flat session now
wants the joined SPEF files that only ``checks/flat.sh`` writes. The
committed corner table (runs/corner_timing.rst) is therefore still
make-signoff-2's.


The routed levels with the spare clusters highlighted (signal and supply
wiring hidden, ``make spare-pictures`` on make-signoff-3's databases):

.. image:: cdr_top_spares.png

.. image:: cdr_tile_spares.png
