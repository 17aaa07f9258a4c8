=====================
Router check markers
=====================

The routed ECO stage runs the router's own rule check (``drt::check_drc``)
on the whole die, in a session of its own. On release 1.0 it reported 286
markers on the tile and 98 on the top after the ECO, 6 and 4 of them between
two nets, and the README said that sign-off does not judge them. That was
wrong. Sign-off's routing check runs the same checker and leaves out only
its false markers at the checker's tile edges, and it passed with
``router_violations`` 0 on both levels. This record sorts release 1.0's
markers and describes the change to the ECO that followed.

How the checker tiles the die
=============================

``drt::check_drc`` does not check the die in one piece. It cuts it into
squares of 7 by 7 global-routing cells, counted from the first cell of the
database's cell grid (``TritonRoute::getDRCMarkers`` in the OpenROAD
detailed router), and checks each square with the wiring of a margin around
it. A wire that leaves the margin is seen as if it ended there, so the
checker finds end-of-line, corner and spacing faults along the margin's
sides that are not in the layout.

We ran the check again on release 1.0's routed tile with the database's
cell grid and with three others, and found the margin by fitting. Every
marker of every run lies within 28 nm of a line 4 um outside a square's
side, and no marker of one run appears in any other.

=====================  ===========  =======  ===========================  ===============
Cell grid              Check tile   Markers  Also in another grid's run   Farthest from
                                                                          a margin line
=====================  ===========  =======  ===========================  ===============
0.57 um (database)     3.99 um      286      0                            26 nm
0.5 um                 3.5 um       125      0                            28 nm
2.428 um               17.0 um      48       0                            20 nm
3.042 um               21.3 um      4        0                            26 nm
=====================  ===========  =======  ===========================  ===============

The first three were run on ``5_2_route.odb`` (0.57 and 0.5 um) and
``6_final.odb`` (2.428 um) of release 1.0 in a scratch folder. The 2.428 um
run gave exactly the 48 markers of sign-off's own report for its 17 um tiling
of the tile, and the 3.042 um row is sign-off's own report of its second
tiling. Sign-off judged none of them. A check with a single square over the
whole tile, which would have no inner sides at all, ran single-threaded and
was stopped unfinished.

``checks/router_markers.py`` reads a check report with the die and the cell
grid, and calls a marker a tile-edge marker when its box comes within 50 nm
of a margin line. Everything else is real. It stops on a missing report, a
line it does not understand and a marker cut short. It was seen to fail on a
missing file, on a report with one box line altered and on one cut after a
``srcs:`` line. Given the 0.57 um grid for the 0.5 um run's report, it calls
all 125 markers real, so the place does decide. The Corner Spacing marker
that sign-off judged in signoff-top-4 (557.545, 14.820 um on the top) comes
out real, 1.05 um from the nearest margin line.

Release 1.0
===========

Every marker of release 1.0 is a tile-edge marker, before and after the
ECO, on both levels. None of them is real.

=======================  ======  ==========  ============  ===========
Rule                     Layer   Nets        Tile (after)  Top (after)
=======================  ======  ==========  ============  ===========
Corner Spacing           M2      two         2             1
Corner Spacing           M3      two         4             3
Lef58EolKeepOut          M2      one         169           19
Lef58EolKeepOut          M3      one         37            36
Lef58EolKeepOut          M4      one         9             0
Lef58EolKeepOut          M5      one         0             12
Lef58SpacingEndOfLine    M2      one         4             0
Lef58SpacingEndOfLine    M3      one         7             3
Lef58SpacingEndOfLine    M4      one         2             0
Lef58SpacingEndOfLine    M5      one         0             4
Metal Spacing            M2      one         43            5
Metal Spacing            M3      one         8             11
Metal Spacing            M4      one         1             0
Metal Spacing            M5      one         0             4
Total                                        286           98
=======================  ======  ==========  ============  ===========

Before the ECO the check found 300 markers on the tile (21 between two
nets) and 107 on the top (10), all at tile edges as well. So release 1.0's
ECO rerouted 40 nets on the tile and 18 on the top for markers that were
never in the layout. For example, the Corner Spacing marker between
``_12068_`` and ``_12099_`` on M2 (1.499 to 1.507 um, 3.978 to 3.996 um)
crosses the margin line at y = 3.98 um, which lies 4 um below the side of
the square that starts at 7.98 um. On the top the farthest marker is 32 nm
from its line.

The ECO
=======

The ECO now sorts each check with the classifier and writes the table into
``reports/5_2_eco.rpt`` before and after. Tile-edge markers are reported and
left alone. The nets of every real marker, together with the nets that the
hold repair changed, lose their wires and are routed again, and the check
runs again on the written database. This repeats for at most four rounds,
and the stage fails if a real marker is still there. A real marker on no
signal net also fails the stage, since no reroute can clear it. The hold
repair is unchanged.

ECO test on release 1.0
=======================

The tile's release 1.0 build was copied to a scratch folder and the ECO
stage alone (``do-eco``, as the ECO recipe of the Makefile runs it) was run
there with ORFS's settings at 3 threads. ``make eco-tile`` was not used,
because the working tree's RTL differs from release 1.0 and the stage keys
would have rebuilt the tile from synthesis. The top was not run.

The ECO report reads, in part::

   total: 300 markers, 300 at checker tile edges (21 between two nets), 0 real (0 between two nets)
   extracted: worst hold 4.8 ps, worst setup 15.7 ps
   hold repair to 12 ps: 120 cells added, 796 nets changed
   round 1
   wires of 796 nets destroyed and routed again
   total: 326 markers, 326 at checker tile edges (23 between two nets), 0 real (0 between two nets)
   after the ECO, extracted: worst hold 11.5 ps, worst setup 15.7 ps

======================================  ================  ===============
Tile                                    Release 1.0       Scratch ECO run
======================================  ================  ===============
Markers before, between two nets        300, 21           300, 21
Real markers before                     0                 0
Nets rerouted                           836               796
Rounds                                  1                 1
Markers after, between two nets         286, 6            326, 23
Real markers after                      0                 0
Worst hold after, extracted             11.5 ps           11.5 ps
Worst setup after, extracted            15.7 ps           15.7 ps
======================================  ================  ===============

Only the hold repair's nets were rerouted, and one round left no real
marker. The router's own count of violations reached 0 in its 5th
(stubborn tiles) iteration, as in release 1.0. The count of tile-edge
markers after the ECO differs from release 1.0's. The two runs rerouted
different nets (the 40 nets of release 1.0's false pairs kept their wiring
here) on different numbers of threads, so the wiring differs too.

The run ended with an error after its last line above (``invalid command
name "results/5_2_route.odb"``), because ``eco.tcl`` was edited while the
session was still reading it. Three changes were made then and have not been
run: a failed round now leaves its database under ``5_2_eco_round.odb``
rather than ``5_2_route.odb``, bus net names of a real marker keep their
escapes, and the closing line names the round. The fill and ``5_route``
steps that follow the ECO were not run on the copy.

What was not checked
====================

* The margin of 4 um was fitted on the tile only, and the top's markers were
  sorted with it without a check on a second grid.
* A real marker that happens to lie within 50 nm of a margin line is called a
  tile-edge marker and is not rerouted. With the 0.57 um grid the bands
  cover about 6% of the die. Sign-off, which checks with its own tiling, would still
  find it.
* No run so far had a real marker, so the reroute rounds have not yet been
  seen to clear one.
* The worst hold after the ECO, 11.5 ps, is below the 12 ps that the ECO
  repairs to, in release 1.0 and in this run alike.
