=================
Integration notes
=================

These notes are for the chip team that places ``cdr_top`` in a lane. The
block is a 769.9 x 154.0 um rectangle with sixteen hardened tiles in one row
and the top's own logic in an 18 um strip along the south edge and a 16 um
column along the west edge, with the port buffers of the north pins in a
band of rows along the north edge. It routes on M1 to M7 and carries its
power mesh on M8 and M9, fed at the bump points below.

This is release 1.0, commit ``d956b03``. Both levels are signed off by run
make-signoff-2, one ``make signoff`` from a clean checkout of that commit. It
built the tile and then the top, each with the routed ECO stage that repairs
hold on extracted parasitics and reroutes the nets of rule-check conflicts,
ran sign-off on both, collected the views, wrote the per-corner reports and
applied sign-off's release bars to both levels. Its netlists and figures are
the same as those of the earlier make-signoff-1 (commit ``0aa9d02``). Every
figure below comes from make-signoff-2 unless another run is named. Run names
refer to the project's table of runs.

Views
=====

``make handoff`` collects the views of both levels in ``build/handoff``, one
folder a level, with a manifest (``MANIFEST.tsv``) that gives for each file
its kind, corner or mode, size, SHA-256, the step that wrote it, the run and
the commit. Before it copies anything it checks every view (the library name,
the corner's voltage and temperature and the constraints behind each Liberty
file, the single macro in the LEF, the single top cell in the GDS, the design
in the SPEF) and that the GDS, netlist, SPEF and SDC are the ones the build
holds. If one check fails, nothing is collected. ``RUN`` names the run that
built the views (``make handoff RUN=make-signoff-2``, which ``make signoff``
runs once both levels are built). ``make signoff`` passes the commit it read
before building, so the manifest of make-signoff-2 gives ``d956b03``. Without
it, ``make handoff`` names the checkout's commit, with a plus when a file in
the checkout differs from it.

============  ========================================  ===========================================
View          Files                                     Use
============  ========================================  ===========================================
GDS           ``cdr_top.gds``                           merge, DRC and LVS at the chip. It contains
                                                        the tile's layout, so the tile's own GDS is
                                                        not needed for the merge
Abstract LEF  ``cdr_top.lef``                           placement and routing. Signal pins on M4
                                                        and M5, VDD and VSS mainly on the M9
                                                        straps, and every layer up to M9 blocked
                                                        over the whole die
Liberty       ``cdr_top_SS.lib``, ``cdr_top_TT.lib``    timing the block as a cell, in functional
              and ``cdr_top_FF.lib``                    mode
Liberty       ``cdr_top_shift_SS.lib``,                 timing the block as a cell, in scan shift
              ``cdr_top_shift_TT.lib`` and
              ``cdr_top_shift_FF.lib``
Netlist       ``cdr_top.v``, ``cdr_tile.v``             flat timing and gate-level simulation
SPEF          ``cdr_top.spef``, ``cdr_tile.spef``       flat timing, with the tile's SPEF read once
                                                        for each of the sixteen instances by its
                                                        path
SDC           ``cdr_top_func.sdc``,                     the block's constraints in functional mode
              ``cdr_top_shift.sdc``                     and in scan shift
============  ========================================  ===========================================

The tile's own views come along, because the top's netlist and SPEF stop at
the sixteen tile instances.

Each level has a Liberty view for both modes at each of the three corners,
SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). Each of the six
is written by ``write_timing_model`` in an OpenROAD session of its own, because
with several corners loaded the fast view got the slow clock-to-output. The
functional views come from the routed block's SDC and the shift views from
its shift SDC, both without ``set_driving_cell`` (which ``write_timing_model``
would count into every arc) and without port delays and loads. The top's view
is timed through the tile's view of the same mode and corner. The top's
sign-off reads the functional views, and the shift views are for timing the
chip in shift.

Every view carries ``voltage_map`` entries for VDD at the corner's voltage
and VSS at 0 V, ``pg_pin`` groups for VDD (primary power) and VSS (primary
ground), and ``related_power_pin`` and ``related_ground_pin`` on every signal
pin. Its ``area`` is the sum of the cells' areas, not the outline (48,931 um2
for the top and 2,945 um2 for the tile in make-signoff-3).

In shift, ``scan_en`` is held at 1, and with it every clock gate's SE. The
ASAP7 clock gate then passes no rising edge in OpenSTA, so the registers
behind the gates would lose their clock and every arc through them. The shift
views are therefore written with SE held at 0 on the gates' own pins, which
passes the clock as the gate does in shift, and with ``scan_en`` itself freed.
Every ``scan_in`` and ``scan_en`` pin then has setup and hold arcs and every
``scan_out`` pin a clock-to-output arc. ``test_mode`` stays held at 1 in the
top's shift views. ``apb_paddr[1:0]`` are not used (the address is a byte
address), so the top's views give them no arcs in either mode.

The tile's views are characterized over the slews at its pins.
``write_timing_model`` gives each arc a single value at one input slew, and
in release 1.0, with an ideal edge at every pin, the derates set aside and
no clock-to-output arc on ``carry_out``, the tile's view read the decision
loop 28.6 ps more optimistic at SS than flat timing did. The tile's
setup and hold are now tables over the clock slew at ``dsp_clk`` (5 to 80 ps)
and the data slew at the pin (5 to 400 ps), found with the tile's 5% derates
in place. Its combinational and clock-to-output arcs are tables over input
slew and load, each written twice, as a late table that the timer takes for
setup and an early one that it takes for hold. Neither is derated, since the
top derates a view's arcs as it derates its own cells. The top's views keep the
arcs of ``write_timing_model`` at a 5 ps edge.

``make checks`` times the top through the tile's views and flat with both
netlists, and compares the worst setup and hold slack of every path group
across the tile's edge, in functional mode at SS, TT and FF and in shift at
SS and FF. Slack through the view may exceed the flat slack by 5 ps at most.
The comparison is written to ``runs/views_func.rst`` and
``runs/views_shift.rst``. ``make handoff`` checks every view for both modes
and all three corners, its pins against the LEF, the arcs of every pin and
the supply pins, and collects nothing if one of them is missing.

In make-signoff-3 the comparison failed at TT and FF, by up to 8.7 ps, on
the three groups that run straight between a tile pin and a port of the top.
The top's SDC counts the ports' budgets from the register nearest the mean
clock arrival, and the flat run, which also sees the tiles' registers, picks
a different register from the run through the views. Timed flat from the
same registers, the views were within 2.9 ps of flat at TT and FF, so the
fault is in the comparison (record "Tile views against flat timing"). The
hand-off check of make-signoff-3 refused the top's views, because
``apb_paddr[1:0]`` have no arcs. It now passes an input that the routed
netlist connects to no cell.

There is exactly one extraction corner on ASAP7, because the platform's
OpenRCX rules hold one model. The same SPEF is used at SS, TT and FF.

Clocks
======

``dsp_clk`` (830.08 MHz) comes from the ADC divider and enters at the
south-west corner. The block's timing takes the edge at that pin as time zero,
with no source latency and the pin driven by a ``BUFx2_ASAP7_75t_R``, and every
arrival below counts from it. A trunk of three BUFx12f runs east along the
bottom of the south strip to the middle of the row, and a balanced tree of
three buffer levels along the top of the strip reaches the tiles' clock pins
in pairs. Trunk and tree run on M6 and M7 at three times the minimum width and
twice the spacing. The top's own registers hang from taps delayed by the
tiles' insertion, so that both levels meet the 100 ps skew window.

The clock of the ADC retimer and of the PCS partition must arrive with the
``dsp_clk`` budget reference in the table, because the sample and decision
budgets count from it. The interpolator beside the corner is clocked by
``dsp_clk`` as it arrives at the pin, and the ``pi_code`` budget counts from
that pin. The phase-code registers are therefore tapped at the early end of
the window and sit at the corner next to the pins.

``apb_pclk`` (100 MHz) is asynchronous to ``dsp_clk`` and clocks only the APB
side of the register crossing in the west column.

Clock arrival in ps after the edge at the pin:

==================================  ======  ==============  ==============  ==============  ==================
Registers or pins                   Count   SS              TT              FF              Source
==================================  ======  ==============  ==============  ==============  ==================
ADC capture registers               897     442.7 to 474.9  351.6 to 382.1  301.3 to 331.7  flat clock check
Decision registers                  129     435.6 to 466.6  351.2 to 379.5  307.0 to 333.9  flat clock check
Phase-code registers                8       426.1 to 426.8  345.5 to 346.3  301.9 to 302.8  flat clock check
All DSP registers, both levels      33,646  424.3 to 501.3  343.2 to 405.5  300.6 to 354.9  flat clock check
Mean of all DSP registers                   460.8           371.8           324.9           flat clock check
Tile clock pins                     16      257.3 to 279.5  --              190.9 to 210.4  top's final report
``dsp_clk`` budget reference                431.5           346.5           300.1           sign-off
APB registers                       95      115.6 to 126.7  --              76.2 to 86.7    top's final report
``apb_pclk`` budget reference               120.0           94.9            80.6            sign-off
==================================  ======  ==============  ==============  ==============  ==================

Every row comes from make-signoff-2. The ADC capture registers take
``adc_sample`` and ``adc_valid``, and the decision registers drive
``dec_symbol`` (in the tiles) and ``dec_valid``. The project's flat clock
check times both netlists with their SPEF and takes the late arrival with the
5% derate. We grouped its per-register report by port. The top's final report
and sign-off give the midpoint between the early and the late arrival, with
the tiles as their views. The budget reference is that figure averaged over
the top's own registers of the clock, and the SDC counts from the register
nearest it. In the views of make-signoff-2 that is
``u_capture.g_tile[12].tile_sample[6]`` for ``dsp_clk`` and
``u_reset.u_sync_apb_reset.first_stage`` for ``apb_pclk``. Sign-off looks for
the nearest register again at each corner, so its reports may name other
registers. The limits are 595 ps of insertion and 100 ps of skew over every
DSP register at SS, against 501.3 ps and 77.0 ps measured.

Port timing
===========

=================================  ==============================================
Ports                              What the block expects or gives
=================================  ==============================================
``adc_sample``, ``adc_valid``      arrive at most 480 ps after the ``dsp_clk``
                                   budget reference, and hold for 0 ps after it
``dec_symbol``, ``dec_valid``      valid 540 ps before the next edge of the
                                   budget reference, and stable until that edge
``pi_code``                        valid 600 ps before the next edge at the clock
                                   pin, and stable until that edge
APB                                4 ns in and out on the ``apb_pclk`` budget
                                   reference
``scan_in``, ``scan_out``          in functional mode like the samples and the
                                   decisions, chain 7 like APB. In shift 4 ns in
                                   and out on each clock's budget reference
``dsp_rst_n``, ``apb_presetn``     asynchronous. The path from each pin to its
                                   synchronizer stays within one period of its
                                   clock
``scan_en``, ``test_mode``         held constant in each mode, not timed
=================================  ==============================================

The budgets hold at every corner, with 5% OCV, 36 ps of setup and 8 ps of
hold uncertainty. The block is timed with every input driven by a
``BUFx2_ASAP7_75t_R`` and every output loaded with 4 fF.

The functional and shift SDC take the mean clock arrival from
``at_mean_arrival``, which picks the register nearest each clock's mean
arrival once the tree is built (before the tree it is the clock edge itself),
and set the input and output delays against that register's clock pin.
``pi_code`` is the exception in functional mode. Its output delay is set
against ``dsp_clk`` at the pin, because the interpolator is clocked there. The
specification gives the phase code no shift budget, so in shift it counts
from the mean arrival like every other port.

The SDCs source ``at_mean_arrival`` from the installed sign-off command's
``sdc.tcl``, which is not part of the hand-off. A chip flow without it must
set the reference itself, with ``-reference_pin`` on the clock pin of the
reference register named under Clocks.

=====================================  =========  ==================
Path                                   Slack      Source
=====================================  =========  ==================
``pi_code`` setup at SS, from the pin  +66.2 ps   sign-off
``pi_code`` hold in shift at FF        +13.6 ps   sign-off
``dec_symbol`` setup at SS             +234.8 ps  sign-off
Setup at SS, tiles as views            +66.2 ps   sign-off
Hold at FF, tiles as views             +10.2 ps   sign-off
Flat setup at SS                       +44.9 ps   flat timing check
Flat hold at FF                        +10.2 ps   flat timing check
=====================================  =========  ==================

Every slack comes from make-signoff-2. With the tiles as views, the top's
worst setup path is the phase code itself (``pi_code[3]``), and the decision
loop from the east copy of the word carry through tile 15 to its west copy
follows at +73.5 ps. Flat, the decision loop is the worst path, and the phase
code keeps its +66.2 ps. The worst hold path, alone and flat, is the APB
write data from ``apb_pwdata[25]`` to ``u_apb_regs.held_wdata[25]``
(+10.2 ps). The worst one of ``dsp_clk`` is a scan link between the capture
flops under tiles 2 and 3 (+10.5 ps alone, +10.2 ps flat).

Flat timing in shift is not part of the own checks of make-signoff-2. The
Corner timing record gives it at SS, TT and FF. make-signoff-2 wrote that
record itself, and it holds the clock gates' SE pins at 0 in shift (see What
was not checked). Its tightest figure is flat hold in shift at FF, +9.4 ps.

Latency
=======

A word launched by the ADC at edge ``n`` gives its decisions after edge
``n + 8`` and first moves ``pi_code`` at edge ``n + 12``, against the
specification's limit of 16 cycles for the CDR loop. The sustained run of the
testbench (``+test=workload``, 2,400 words) measures the phase-code latency as
the number of edges from the launch of the first valid word after reset to the
first change of ``pi_code``. It also measures the throughput over its longest
run of valid words.

=============================  ==========  ==================================
Figure                         Measured    Run
=============================  ==========  ==================================
Phase-code latency             12 cycles   make-signoff-2, ``+test=workload``
Throughput                     1.000 word  make-signoff-2, ``+test=workload``
                               per cycle
=============================  ==========  ==================================

Both come from sign-off's testbench run on the RTL. The same test also passed
on the synthesized and the final netlist in that run.

Resets
======

``dsp_rst_n`` and ``apb_presetn`` are active low and may be asserted
asynchronously. Each is synchronized inside by two flops, so the clock of its
domain must run while it is asserted and for at least five cycles after it
rises. Each must also stay low for at least one full period of its clock, so
that a rising edge samples it. After an APB reset the master may raise PSEL
only after the first ``apb_pclk`` edge that samples ``apb_presetn`` high, so
its first setup phase is sampled one edge later. A shorter pulse of
``apb_presetn`` that falls between two ``apb_pclk`` edges resets the master
but not the block, and the block then answers the master's next access with
the response of the access that the reset abandoned.

If ``E`` is the first ``dsp_clk`` edge that samples ``dsp_rst_n`` high, the
first word the block accepts is the one launched at edge ``E + 4``. Each reset
may be applied alone, and neither waits for the other, so they may be
released in either order. A DSP reset returns every setting and coefficient
to its default and answers pending APB accesses with PSLVERR. From two to
three ``apb_pclk`` cycles after edge ``F + 4`` (``F`` being the first
``dsp_clk`` edge that samples ``dsp_rst_n`` low; the DSP registers enter reset
at ``F + 5``) until two to three cycles after edge ``E + 4``, a new APB access
ends at once with PSLVERR. An APB reset leaves the DSP side running.
The interface document lists every outcome (section Where requests meet).

Scan
====

Every flop is a scan flop (ASAP7 SDFH, which has only QN, so each link of a
chain inverts and a chain with an odd number of flops inverts end to end).
There are 136 chains. Chains 0 to 7 cover the top's own flops, with their pins
on the west edge, and chain 7 holds the ``apb_pclk`` domain. Chains ``8t + 8``
to ``8t + 15`` belong to tile ``t`` and have their pins on the north edge above
it. ``scan_en`` enables shift and is the test enable of every clock gate.
``test_mode`` bypasses the two reset synchronizers, so the tester drives the
internal resets straight from the reset pins. Shift runs at 100 MHz on both
clocks, and the shift SDC times the two clocks with coincident edges.

=========================  ========  ==================  =====  =============
Chains                     Clock     Pins                Flops  End to end
=========================  ========  ==================  =====  =============
0, 1, 2, 4, 5, 6           dsp_clk   west edge           235    inverting
3                          dsp_clk   west edge           236    non-inverting
7                          apb_pclk  west edge           95     inverting
``8t + 8`` to ``8t + 15``  dsp_clk   north edge, tile t  250    non-inverting
=========================  ========  ==================  =====  =============

The lengths come from the scan flush of make-signoff-2, which shifted a
pattern through each of the 136 chains of the routed top with the tile
netlist in its sixteen places, and through the tile's 8 chains alone. That is
33,741 flops in all, and the longest chain needs 250 shift cycles, or 2.5 us
at 100 MHz.

Power
=====

The top's grid ends in an M8/M9 mesh of 1.6 um straps, 25 um apart for each
rail, and is fed on M9 at a bump pattern. VDD and VSS pads of 16 um lie in
rows at y = 26, 76 and 126 um, each rail's pads 50 um apart, VDD at
x = 9.2 + 50k um (k = 0 to 15) and VSS at x = 31.0 + 50k um (k = 0 to 14).
The sign-off configuration of the top feeds the grid at three points under
each pad (y - 6, y and y + 6 um), 144 points for VDD and 135 for VSS. The
chip's bumps must sit on this pattern for the figures below to hold. The
tiles bring their supply up on M6 straps, which the top reaches from M7.

The static IR-drop limit of 2% per rail is shared between the levels, because
their drops add, with 1.4% for the top's grid and 0.6% for the inside of each
tile. Each level is analysed with ideal supplies at its own feed points (the
bump points for the top, the tile's 75 M6 pin shapes a rail for the tile), at
TT (0.70 V) with the power of the workload run.

=======================================  =====  =====  ==============
Figure                                   VDD    VSS    Run
=======================================  =====  =====  ==============
Static drop, top's grid (limit 1.4%)     0.83%  0.76%  make-signoff-2
Static drop, inside a tile (limit 0.6%)  0.16%  0.14%  make-signoff-2
=======================================  =====  =====  ==============

The power of the top with its sixteen tiles was 61.0 mW in the workload run at
TT (make-signoff-2).

Spare cells and metal ECOs
==========================

Both levels carry spare clusters for fixes on the metal and via layers
alone. A cluster holds two each of INVx2, NAND2x1 and NOR2x1, one each of
AOI22x1, OAI22x1, XOR2x1 and BUFx4, two SDFHx1 and one ICGx2, all LVT, and
a TIELOx1 that ties every input, with the outputs open and the flops'
clocks tied. Cells are named ``spare_N_KIND_M``. The tile has 14 clusters on
a grid of about 20 um, and the top 24 along its south strip and in its west
column, so that no cell of either level is more than 25 um from one, except
the top's port buffers in the north band. The logic gates and the tie are
``dont_touch``. The flops and the clock gate are fixed but not
``dont_touch``, because a ``dont_touch`` flop stops the tree builder. No
spare is on a scan chain.

Each level has an 8-bit metal revision field, read at tile register
``revision`` (0x27) and in the top's ``config`` bits 23:16. Each bit comes
from a TIELOx1 of the RTL, with a TIEHIx1 (``spare_revision_high_N``) on the
next site, so an ECO flips a bit by moving one short wire. Both fields read
0 in release 1.1, and an ECO should set the next value.

``make metal-eco-tile ECO=NAME`` (or ``metal-eco-top``) applies a connection
list from ``eco/NAME`` to a copy of the routed level, routes only the changed
nets on M2 to M5 with every other net held as it is, and writes the GDS
again. The RTL change that the ECO implements goes in the same folder as a
patch. Sign-off judges the result through ``signoff/cdr_tile_eco.toml`` or
``signoff/cdr_top_eco.toml``, whose ``[frozen]`` table keeps placement,
layers, clock tree, pins and outline, and whose ``equiv`` check compares the
layout with the patched RTL.

What was not checked
====================

The following were not checked, or were checked only in part. A chip
integrator might assume otherwise.

* Crosstalk. No signal-integrity analysis was run. The SPEF holds coupling
  capacitances, but no noise or delta-delay analysis used them.
* Wire corners. With one extraction corner, no slow or fast corner of the
  wires was timed.
* Electromigration. The ASAP7 LEF has no current limits, so nothing judged
  the currents of the power grid or of the signal and clock wires.
* Dynamic IR drop. Only the static drop was analysed, and the drop ahead of
  the feed points (bumps, package, chip grid) belongs to the chip.
* DRC outside the judged windows. Sign-off ran the DRC deck in 247 of the
  top's 1,232 windows and in 36 of the tile's 56, and found no judged marker
  there. The markers in rules that stock blocks also break are not judged,
  117,468 in 16 rules on the top and 12,405 in 13 rules on the tile.
* Antennas. The kit has no antenna rules, so sign-off's antenna check did
  not apply.
* Clock wire spacing. The routing check held the trunk and tree nets to the
  LEF's spacing, not to the twice-the-spacing rule they were routed with.
* LVS. ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to
  the cells' pins and extracted no device, and at the top it traced the tiles
  to their pins only.
* The clock gates' SE pins in shift, in the project's own per-corner reports.
  With ``scan_en`` held at 1 the ASAP7 clock gate passes no rising edge in
  OpenSTA, because a conditional falling arc disables its unconditional arc.
  The reports hold SE at 0 on the gates instead, which gives the same rising
  arrival, so their shift figures stand for a gate as the netlist has it but
  not as the shift SDC holds it. Sign-off times the gates as constrained.
* Shift mode at the chip. The shift views free ``scan_en`` and hold the clock
  gates' SE at 0, so they time the chains and the gated registers but not the
  gates as the shift SDC holds them. The top's own sign-off times shift
  through the tiles' functional views.
* Clock-tree arcs in the Liberty views. The ``min_clock_tree_path`` and
  ``max_clock_tree_path`` arcs of ``dsp_clk`` were not compared with the
  measured arrival. At SS they read 241.9 ps (min) and 269.9 ps (max) on the
  rising edge, which is close to the tile clock pins and far ahead of the
  registers, so the clock table above should be used instead.
* ``scan_en`` and ``test_mode``. Both are held constant in each mode, so the
  scan-enable tree to every scan flop and clock gate was checked for slew and
  capacitance but never timed.
* Test coverage. No ATPG patterns were generated and no fault coverage was
  measured. The scan check is a flush of every chain in simulation, without
  cell delays.
* Equivalence in test mode. The netlists were proved equal to the RTL with
  ``scan_en`` and ``test_mode`` at 0 only, and the register crossing was
  searched in functional mode only.
* Simulation with delays. The hand-off carries no SDF, and the power figure
  takes its activity from a run without cell delays, so glitch power is left
  out.
