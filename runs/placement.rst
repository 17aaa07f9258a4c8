========================
Placement of both levels
========================

Both levels were taken through synthesis, floorplan, power grid, scan
insertion and placement with ``make tile top``, at SS with ideal clocks,
first at 8 transition classes and then at the 4 that trial synthesis chose.
Figures come from each level's ``reports/3_place_summary.txt`` and
``3_place_timing.rpt``.

=================  ===========  ========  ========  =======  ======  ========
Run                Cells        WNS (ps)  TNS (ps)  SLVT     Util.   Flops
=================  ===========  ========  ========  =======  ======  ========
place-tile-8       27,631       +5.1      0         8.6%     53.0%   2,652
place-top-8        9,357        -444.4    -586.2    5.8%     --      1,741
place-tile-4       21,610       +9.2      0         7.9%     53.1%   2,000
place-top-4        9,226        -103.5    -103.5    4.7%     --      1,741
place-top-4b       9,213        +126.0    0         --       --      1,741
=================  ===========  ========  ========  =======  ======  ========

The tile's utilization is its cells and taps over its rows. The top's cells
live in the south strip and the west column, and every capture flop landed
under its own tile (four of 896 one tile over at 8 classes, none at 4).

Tile
====

The tightest tile path is the decision loop from ``word_carry`` to
``carry_out``, a carry select and four symbol selects in series. With the
350 ps arrival and 338.7 ps output budget of the specification it has 480 ps,
and it used 470 at 4 classes::

    350.0  350.0 ^ input external delay
     17.9  372.9 ^ input117/Y (BUFx6f_ASAP7_75t_SL)
    ...
     34.8  795.2 v _34414_/Y (AO21x2_ASAP7_75t_SL)
     25.1  820.4 v output120/Y (BUFx6f_ASAP7_75t_SL)
                 9.2   slack (MET)

Register paths keep at least 130 ps, the worst being the stage-3 multiply of
the edge correction (``adapt.accumulator`` to ``correct.corrected_edge``).

Top
===

At 8 classes the top missed by 444 ps on ``scan_out[6]`` in the functional
mode. The chain's last flop was a capture flop under tile 12, 600 um from its
pin on the west edge, and the 540 ps output budget that the chains take in
the functional mode could not be met over that wire::

    43.3   43.3 ^ u_capture.g_tile[12].tile_sample[25]$_DFF_P_/QN
    39.1   82.4 ^ wire4852/Y (BUFx24_ASAP7_75t_SL)
   990.6 1073.1 ^ scan_out[6] (out)
               -444.4   slack (VIOLATED)

The stitcher now cuts each domain's flops into bands that run out from the
scan pins and back, so both ends of every chain lie near its pins. At 4
classes the scan outputs met, and the one miss left was a crossing: the
bound on the DSP-reset level named ``u_reg_bridge.reset*``, but synthesis
keeps that register as ``u_reg_bridge.dsp_reset``. The path was therefore
timed against the clocks' common period and missed by 103.5 ps. The SDC and
the crossing entry now name ``u_reg_bridge.dsp_reset``, and the rerun
(place-top-4b) met with +126.0 ps and no failing endpoint.

Two more fixes came out of these runs. The stock placement stage repairs
only slew and load, and the tile's loop first missed by 97 ps, so the flow
now runs ``repair_timing -setup`` after resizing and before legalization.
The scan swap rebuilds every flop, which emptied the SDC exceptions that
name cells, so the constraints are read again on the scan netlist.

The paths that the plan watches, from place-top-4b, with the tile timed
through the Liberty abstract of the placed tile:

=======================================================  ============  =========
Path                                                     Arrival (ps)  Slack (ps)
=======================================================  ============  =========
decision loop: east copy, tile 15 ``carry_out``, east    1,019.7       +126.0
copy
west copy to tile 0 ``word_carry``                       473.8         +201.4
prefix, ``level3`` to ``carry_table``                     --            +511
vote tree: group sums to the majority                    511.0         +623.5
into the loop filter                                     --            +334
=======================================================  ============  =========

The tile's abstract gives its ``word_carry`` to ``carry_out`` arc as 607.8
ps, port buffers included. Flat timing across both levels, which is the
judge for these paths, had not run when these placements were made. On the
routed levels of make-signoff-1 it gives +44.9 ps on the decision loop, +383.1
ps from prefix stage 6 to 7 and +548.7 ps from the group sums to the majority.
