===========
Spare cells
===========

Both levels get spare clusters after global placement and the scan stitch
(``flow/common/spares.tcl``). Each cluster holds two each of INVx2, NAND2x1
and NOR2x1, one each of AOI22x1, OAI22x1, XOR2x1 and BUFx4, two SDFHx1 and
one ICGx2, all LVT, with its own TIELOx1 on every input. The cells are fixed
on free sites near the cluster's grid point, so the detailed placer
legalizes the design around them. The tile has a grid of two columns and
seven rows (about 20 by 19 um), and the top has clusters about every 40 um
along its south strip and in its west column. Each revision tie of the RTL
gets a TIEHIx1 on the next site, so that a metal ECO can move the bit's net
from one to the other.

Development runs
================

dev-tile-11 built the tile to GDS and views from the working tree that
became commits ``51fb742`` to ``f94672e``, and dev-top-place-11 placed the
top at ``5bc1ceb`` (both at 8 and 4 threads in a scratch build folder).
The floorplan summary then read the routed tile and the placed top:

.. code-block:: text

   floorplan_summary: cdr_tile spares 14 clusters, 204 cells, 29.5 um2, 1.01% of the design's 2914.8 um2; 8 revision tie-highs
   floorplan_summary: cdr_tile spare reach 13.5 um at most (clkbuf_leaf_9_dsp_clk_regs), limit 25 um
   floorplan_summary: cdr_top spares 24 clusters, 344 cells, 50.4 um2, 4.02% of the design's 1252.8 um2; 8 revision tie-highs
   floorplan_summary: cdr_top spare reach 20.5 um at most (_07790_), limit 25 um
   floorplan_summary: cdr_top north margin 384 cells, up to 144.9 um from a cluster, not held to the limit
   CHECK floorplan_summary PASS

The top's north margin above the tiles holds only the port buffers between
the top's pins and the tile pins. No cluster is placed there, so these cells
are listed apart and are not held to the 25 um reach.

Sign-off's timing run on dev-tile-11 failed its parasitics check on the 14
tie nets of the clusters:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 200 s
           fail SS: 14 of 23255 loaded nets have no or partial parasitics (unrouted or open?): spare_13_tie, spare_12_tie, ...

Each tie net had the name of its TIELO, so the SPEF's internal nodes of the
net (``spare_10_tie:151``) read as pins of the cell, and the reader dropped
them. The nets are now named ``spare_N_tie_low`` (commit ``caef15d``). The
other layout groups of that run (placement, grid, size, LVS, routing)
passed.

The census seen to fail
=======================

Both bad-input targets were run once on the same databases, and each
failed as it must:

.. code-block:: text

   make check-spare-census-dont-use
   floorplan_summary: cdr_tile spare fault: NAND2xp5_ASAP7_75t_L matches the don't-use pattern *xp*_ASAP7*
   floorplan_summary: cdr_tile spare fault: spare_0_nand2_0 is not dont_touch

   make check-spare-census-gap
   floorplan_summary: cdr_top spare reach 39.1 um at most (input442), limit 25 um
   floorplan_summary: cdr_top spare fault: input442 is 39.1 um from the nearest cluster

The first swaps one NAND2x1 of cluster 0 for NAND2xp5, and the second
removes the strip cluster nearest the middle of the top's south edge
(``checks/spares_bad_db.tcl``).
