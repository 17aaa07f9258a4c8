=================
Integration notes
=================

These notes are for the chip team that places ``cdr_top`` in a lane. The
block is a 769.9 x 154.0 um rectangle with sixteen hardened tiles in one row
and the top's own logic in an 18 um strip along the south edge and a 16 um
column along the west edge, with the port buffers of the north pins in a
band of rows along the north edge. It routes on M1 to M7 and carries its
power mesh on M8 and M9, fed at the bump points below.

Clocks
======

``dsp_clk`` (830.08 MHz) comes from the ADC divider and enters at the
south-west corner. A trunk of three BUFx12f runs east along the bottom of the
south strip to the middle of the row, and a balanced tree of three buffer
levels along the top of the strip, on double-width M6 and M7, reaches the
tiles' clock pins in pairs. The top's own registers hang from taps delayed by
the tiles' insertion. As routed (runs route-top-7 and checks-route-top-7),
the tile pins see the clock 259 to 273 ps after the block's pin at SS, and the
DSP registers of both levels 416 to 493 ps after it (SS, 5% OCV), a spread of
76.5 ps against the 100 ps target; at FF 292 to 347 ps. The ADC retimer and
the PCS partition should be lined up with the block's mean insertion, because
the sample and decision budgets count from it. The interpolator beside the
corner is clocked by ``dsp_clk`` as it arrives at the pin, and the
``pi_code`` budget counts from that pin; the phase-code registers are
therefore clocked 42 ps ahead of the mean at SS, at the early end of the
window, and sit at the corner next to the pins. In scan shift the phase code
is timed from the mean arrival like every other port.

``apb_pclk`` (100 MHz) is asynchronous to ``dsp_clk`` and clocks only the APB
side of the register crossing in the west column. Both clocks run at 100 MHz
in scan shift.

Port timing
===========

=================================  ==============================================
Interface                          What the block expects or gives at SS
=================================  ==============================================
``adc_sample``, ``adc_valid``      arrive at most 480 ps after the mean clock
                                   arrival at the registers, and hold for 0 ps
``dec_symbol``, ``dec_valid``      valid 540 ps before the next edge, counted
                                   from the mean clock arrival
``pi_code``                        valid 600 ps before the next edge, counted
                                   from the clock pin
APB                                4 ns in and out on ``apb_pclk``
=================================  ==============================================

Each input should be driven by a cell no stronger than ``BUFx2_ASAP7_75t_R``
plus its wire, and each output sees 4 fF. A word launched by the ADC at edge
``n`` gives its decisions after edge ``n + 8`` and first moves ``pi_code`` at
edge ``n + 12``.

Resets
======

``dsp_rst_n`` and ``apb_presetn`` are active low and may be asserted
asynchronously. Each is synchronized inside by two flops, so the clock of its
domain must run while it is asserted and for at least five cycles after it
rises. Each must also stay low for at least one full period of its clock, so
that a rising edge samples it. A shorter pulse of ``apb_presetn`` that falls
between two ``apb_pclk`` edges resets the master but not the block, and the
block then answers the master's next access with the response of the access
that the reset abandoned. If ``E`` is the first ``dsp_clk`` edge that samples ``dsp_rst_n`` high,
the first word the block accepts is the one launched at edge ``E + 4``. Each
reset may be applied alone. A DSP reset returns every setting and coefficient
to its default and answers pending APB accesses with PSLVERR. An APB reset
leaves the DSP side running. The interface document lists every outcome.

Power
=====

The top's grid ends in an M8/M9 mesh and is fed on M9 at a bump pattern: VDD
and VSS pads of 16 um in rows at y = 26, 76 and 126 um, each rail's pads 50 um
apart, VDD at x = 9.2 + 50k um and VSS at x = 31.0 + 50k um. The sign-off
configuration of the top feeds the grid at three points on each pad. The
static IR-drop limit of 2% per rail is shared: 1.4% in the top's grid and 0.6%
inside each tile. The tiles bring their supply up on M6 straps, which the top
reaches from M7. Measured static drop: 0.91% on VDD and 0.78% on VSS in the
top's grid (run signoff-top-1), 0.16% inside a tile (run signoff-tile-3).

Scan
====

Every flop is a scan flop (ASAP7 SDFH, which has only QN, so each link of a
chain inverts). There are 136 chains: chains 0 to 7 cover the top's own flops
(chain 7 holds the ``apb_pclk`` domain) and have their pins on the west edge.
Chains 8t+8 to 8t+15 belong to tile ``t`` and have their pins on the north
edge above it. ``scan_en`` enables shift and is the test enable of every clock
gate. ``test_mode`` bypasses the two reset synchronizers, so the tester drives
the internal resets straight from the reset pins. Shift runs at 100 MHz on
both clocks.
