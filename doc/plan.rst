==========================
Ninebark-CDR specification
==========================

Ninebark-CDR is the receive clock-recovery and decision-feedback equalizer
(DFE) partition of one 106.25 Gb/s PAM4 SerDes lane, built in ASAP7. Every
cycle of ``dsp_clk`` (830.08 MHz, 53.125 GBd / 64, a period of 1.2047 ns) it
takes one word of 64 data and 64 edge samples from the ADC and returns 64
PAM4 decisions to the PCS. It also steers the phase interpolator with an
8-bit phase code. Sixteen identical tiles of four symbols each do the
equalization, slicing, phase detection and adaptation. A control top holds
the ADC capture, the decision carry across tiles, the vote reduction, the CDR
loop filter and the APB3 register block. There are no macros. The tile
(``cdr_tile``) is hardened once and placed sixteen times in the top
(``cdr_top``).

Ports and registers are listed in the interface document. This document
gives the function, the timing of every result, the reset behaviour, the
floorplan and the clocking.

Number formats
==============

All values are two's complement integers unless a table says otherwise.
"Round half up" means ``floor((v + 2^(k-1)) / 2^k)`` for a right shift by
``k``. ``sat_n(v)`` clamps ``v`` to ``[-2^(n-1), 2^(n-1) - 1]``.

=====================  ==========  ==========================================
Value                  Format      Notes
=====================  ==========  ==========================================
data sample ``x``      7-bit       ``adc_sample[14k+6:14k]`` for symbol k
edge sample ``e``      7-bit       ``adc_sample[14k+13:14k+7]``, half a
                                   symbol before data sample k
corrected sample       9-bit       ``y`` (data) and ``ye`` (edge)
coefficient            8-bit       upper byte of its 16-bit accumulator
LMS accumulator        16-bit      saturating
level index            2-bit       0 to 3 for the levels -3, -1, +1, +3
level value ``L(d)``   integer     ``2d - 3``
vote                   -1, 0, +1   early = +1, late = -1, null = 0
tile vote sum          4-bit       -4 to +4
edge counter           20-bit      unsigned, saturating at 1,048,575
integrator ``I``       24-bit      saturating
phase accumulator      16-bit      unsigned, wrapping
=====================  ==========  ==========================================

The design is built with ``TRANSITION_CLASSES`` = 4, the value that trial
synthesis put nearest the planned 21,000 cells per tile (22,609 cells, against
29,018 at 8 classes and 35,436 at 12). Each tile therefore keeps 32 edge
counters, four phases by four classes by early and late. The RTL and the
model accept any value from 4 to 12.

Symbols are numbered 0 to 63 across the word, and symbol 0 is the earliest.
Tile ``t`` covers symbols ``4t`` to ``4t+3``. Within a tile the position
``p = k mod 4`` of symbol ``k`` is its phase, and every tile keeps its own
coefficients for each of its four phases.

Function
========

Correction
----------

Each data and edge sample is corrected with the coefficients of its phase:
the data offset ``od``, the edge offset ``oe`` and the gain ``g`` (64 is
unity), all signed 8-bit::

    y  = sat_9( floor( ((x + od) * g + 32) / 64 ) )
    ye = sat_9( floor( ((e + oe) * g + 32) / 64 ) )

The products are exact (17 bits), so the only rounding is the half-up shift.

Speculative data slicers
------------------------

For each symbol and each hypothesis ``h`` (the level index of the previous
symbol), the three thresholds of the symbol's phase are moved by the DFE tap
``tap``, and the corrected sample is compared against them::

    s(h, j) = thr_j + tap * L(h)              j = 0, 1, 2
    c(h, j) = 1 if y >= s(h, j), else 0
    cand(h) = c(h, 0) + c(h, 1) + c(h, 2)     a level index, 0 to 3

Twelve comparisons are made per symbol. The candidate is the count of
thresholds that the sample reaches, so it is defined even when the
thresholds are out of order.

Edge slicers
------------

Each corrected edge sample is compared with four levels: ``ec_j = (ye >=
thr_j)`` for ``j`` = 0, 1, 2 with the thresholds of its phase, and ``ec_3 =
(ye >= 0)``.

Decision carry
--------------

Within a tile, the decision of symbol ``i`` is ``cand_i(previous
decision)``, where the previous decision of symbol 0 is the tile's carry-in.
The tile map ``spec_map`` gives, for each carry-in ``c``, the tile's last
decision::

    d0 = cand_0(c),  d1 = cand_1(d0),  d2 = cand_2(d1),  d3 = cand_3(d2)
    spec_map[2c+1:2c] = d3

The map does not depend on the carry, so it is computed a stage before the
carry is known. The top composes the sixteen maps ``F_0`` to ``F_15`` into
each tile's ``carry_table``::

    T_0(c) = c
    T_t(c) = F_(t-1)( T_(t-1)(c) )            t = 1 .. 15

The word carry ``wc`` is the decision of symbol 63 of the last valid word.
In the decision cycle each tile takes ``cin = T_t(wc)`` from its table and
resolves its four decisions through four selects in series. Tile 15's last
decision leaves on ``carry_out`` and is loaded into the word carry in the
same cycle, so the decision loop is exactly one cycle. Its register is kept
in two copies, one under tile 15 that feeds tiles 8 to 15 and one under tile
7 that feeds tiles 0 to 7. Both copies load the same value on the same edge.

Phase detection
---------------

Each symbol ``i`` of a tile has an edge sample between it and the previous
symbol. With ``a`` the previous decision (the carry-in for ``i = 0``) and
``b`` the decision of symbol ``i``:

* ``a = b`` gives no transition and a null vote.
* Otherwise the transition index is ``tr = 3a + (b if b < a else b - 1)``,
  0 to 11, and its class is ``class_map[tr]``.
* A class at or above ``TRANSITION_CLASSES`` is unclassified. Its edge gives
  a null vote and is not counted.
* The class's crossing level ``class_level[class]`` selects one edge slicer,
  ``bit = ec_(class_level)``.
* A rising transition (``b > a``) with ``bit = 0``, or a falling one with
  ``bit = 1``, is early. The others are late.
* The outcome is counted in the phase's edge statistics, whatever the class
  enables say, while counting is enabled.
* The vote is +1 for early and -1 for late if the class is enabled in
  ``class_enable``, and null otherwise.

The tile vote sum is the sum of its four votes.

The default class map groups the transitions by their crossing. Classes 0 to
3 cross the middle threshold and vote, classes 4 and 5 cross the outer
thresholds, and classes 6 and 7 are the asymmetric transitions:

=====  ======================  ======================  =====  =====  =======
Class  Transitions (levels)    Transition indices      Level  Votes  Note
=====  ======================  ======================  =====  =====  =======
0      -1 to +1                4                       1      yes
1      +1 to -1                7                       1      yes
2      -3 to +3                2                       1      yes
3      +3 to -3                9                       1      yes
4      -3 to -1, -1 to -3      0, 3                    0      no
5      +1 to +3, +3 to +1      8, 11                   2      no
6      -3 to +1, +1 to -3      1, 6                    1      no     crosses -1
7      -1 to +3, +3 to -1      5, 10                   1      no     crosses +1
=====  ======================  ======================  =====  =====  =======

The same reset values are used for every ``TRANSITION_CLASSES``. With 4
classes, classes 4 to 7 of the default map are unclassified. With 12, classes
8 to 11 start unused, with level 1 and voting disabled.

Adaptation
----------

Error slicers compare each decided symbol with its target level ``R * L(d)``,
where ``R`` is the reference level (``ref_level``). With ``p`` the previous
decision and ``d`` the decision of the symbol::

    err  = y - tap * L(p) - R * L(d)        sd = +1 if err >= 0, else -1
    erre = ye - R * L(d)                    (only when p = d)
                                            se = +1 if erre >= 0, else -1

Each valid word updates the accumulators of each phase by the step ``2^mu``
as below, when the group's enable is set. A sum saturates at 16 bits.

=================  ========================================  ==============
Accumulator        Update                                    When
=================  ========================================  ==============
``thr_j``          ``+ sd * step``                            ``j = d - 1`` or ``j = d``
``gain``           ``- sd * sgn(L(d)) * step``                always
``data_offset``    ``- sd * step``                            always
``edge_offset``    ``- se * step``                            ``p = d``
``tap``            ``+ sd * sgn(L(p)) * step``                always
=================  ========================================  ==============

``sgn(L)`` is +1 for levels 2 and 3 and -1 for levels 0 and 1.

Loop filter
-----------

The 64 votes of a valid word are summed to ``S`` (-64 to +64), and the
majority is ``m = sign(S)``, which is 0 when ``S = 0``. For each valid word,
unless the filter is frozen::

    I'   = sat_24( I + m * 2^ki )
    phi' = ( phi + m * 2^kp + floor(I / 256) ) mod 2^16
    pi_code = phi[15:8]

Both updates use the old ``I``. ``kp`` and ``ki`` are the shifts in
``loop_ctrl``.

Bubbles
-------

A word with ``adc_valid`` low is a bubble. It passes through the pipeline but
updates no coefficient, counter, vote, decision register, carry or loop
filter state. ``dec_valid`` is low for it and ``dec_symbol`` holds the last
valid word's decisions.

Pipeline
========

The ADC launches a word at edge 0, and stage ``n`` is the register written
at edge ``n``. One word enters every cycle and nothing stalls.

=====  =====  ===================================================================
Stage  Where  Register
=====  =====  ===================================================================
1      top    ADC capture, under each tile
2      tile   input register
3      tile   corrected samples ``y``, ``ye``
4      tile   slicer comparisons ``c(h, j)`` and ``ec_j``
5      tile   candidates and ``spec_map``
6      top    carry prefix, levels 1 and 2
7      top    carry prefix, levels 3 and 4 (``carry_table``); candidates wait in the tile
8      both   decisions and carry-in (tile), word carry (top)
9      tile   votes and tile vote sum, error slicer signs, edge counters
10     both   vote sums of four-tile groups (top), LMS accumulators (tile)
11     top    sum of the 64 votes and its sign
12     top    integrator and phase accumulator, ``pi_code``
=====  =====  ===================================================================

``dec_symbol`` and ``dec_valid`` leave from stage 8 registers, so the
decisions of a word launched at edge ``n`` are seen after edge ``n + 8``.
The CDR loop is 12 cycles from the sample pins to the phase-code pins: a word
launched at edge 0 first changes ``pi_code`` at edge 12, against a limit of
16. The testbench reports this as ``phase_latency_cycles``: the number of
edges from the launch of the first valid word after reset, with every vote
early, to the first change of ``pi_code``. The four spare cycles are kept for
timing fixes.

Adaptation lags
---------------

An accumulator is read where it is used, so the lag from a word's error to
the first word that sees the update depends on the stage of use. The LMS
update of word ``w`` is written at edge ``w + 10``.

=================================  =========  ==============================
Coefficients                       Used at    First word that sees the update
=================================  =========  ==============================
gain, data offset, edge offset     stage 3    ``w + 8``
thresholds and tap (slicers)       stage 4    ``w + 7``
tap and ``R`` (error slicer)       stage 9    ``w + 2``
=================================  =========  ==============================

Settings are read at the stage that uses them: the class map, levels, vote
enables and the counting enable at stage 9, ``adapt_ctrl`` (enables and
``mu``) at stage 10, and ``loop_ctrl`` at stage 12. A register write takes
effect at the edge after the tile, or the top's register block, receives it.
The phase accumulator adds ``floor(I / 256)`` (rounded toward minus infinity)
for every valid word while the filter is not frozen, even when the majority
is 0.

Decision loop timing
--------------------

The loop runs from the word-carry register under tile 15 through tile 15's
carry select and four symbol selects and back, in one cycle. The west copy
under tile 7 loads from the same ``carry_out`` about 330 um away and drives
tiles 0 to 7.

The tile is one hardened block for all sixteen places, so its port budgets
cover the worst place. They follow from the top's floorplan with 82 ps of
clock-to-output, 0.44 ps/um of repeated wire and 50 ps for the tile's and the
top's mean clock arrivals lying apart (half the skew window). Budgets count
from the tile's mean clock arrival at SS.

===================================  ==========  ==============================================
Tile port                            Budget      Reason
===================================  ==========  ==============================================
``adc_sample``, ``carry_table``,     in 250 ps   a strip register under the tile or its group,
register bus inputs                              82 + 80 (94 um with a repeater) + 50
``adc_valid``, ``tile_reset``        in 450 ps   one register drives 16 (or 4) tiles: 82 + 165
                                                 (375 um) + 120 (buffer tree) + 50
``word_carry``                       in 350 ps   west copy to tile 0: 82 + 145 (330 um) + 70
                                                 (fan-out to 8 tiles) + 50
``word_carry`` to ``carry_out``      480 ps      what is left of the period for the selects
``carry_out``                        out 338.7   1204.7 - 36 - 350 - 480, which covers the 305 ps
                                                 back to the west copy
``dec_symbol``                       out 620 ps  the top's 540 + 30 (port buffer and 4 um to the
                                                 die edge) + 50
``spec_map``, ``vote_sum``,          out 400 ps  up to 140 um of strip wire (100) + two logic
``reg_rdata``                                    levels (200) + setup + 50
===================================  ==========  ==============================================

The tile's full set of port budgets is in its constraints. The project's flat
timing across both levels is the judge for paths that cross the tile
boundary.

Resets
======

Each domain has its own reset, active low and asynchronous at the pin, and
synchronized inside by two flops. Inside, every reset is synchronous.

DSP reset
---------

``dsp_rst_n`` passes its two-flop synchronizer and then three registers: two
in the top and one more either in the tile or in the top. Every DSP register
sees it at the same depth, so all of them enter and leave reset on the same
edge. If ``E`` is the first edge that samples ``dsp_rst_n`` high, registers
work normally from edge ``E + 5``, and the first word accepted is the one
launched at edge ``E + 4``. A DSP reset alone returns the DSP side to its
defaults: every setting, coefficient, counter, the word carry, the loop
filter, ``dec_symbol`` (0), ``dec_valid`` (0) and ``pi_code`` (0). While it is
in reset, no word is accepted.

The DSP half of the APB crossing behaves as follows:

* During a DSP reset its acknowledge follows the synchronized request, its
  status reads error and it performs nothing. A request that is still high
  when the reset ends is therefore answered with an error and not performed.
* Its held read data is not reset. The status resets to error, so the APB
  side gets either true data or PSLVERR.
* The DSP reset reaches the APB side as a synchronized level. The APB side
  sees it from two to three ``apb_pclk`` cycles after edge ``F + 4`` (``F``
  being the first edge that samples ``dsp_rst_n`` low; the registers enter
  reset at ``F + 5``) until two to three cycles after edge ``E + 4``. While
  that level is seen and no request is raised, a new access completes at once
  with PSLVERR and no effect.

APB reset
---------

``apb_presetn`` returns the APB side to idle and forces the request low. It
never reaches the DSP half, whose settings and traffic continue. After its
reset the APB side raises no request for three ``apb_pclk`` cycles, and then
only once the synchronized acknowledge is low. The three cycles let an
acknowledge that the DSP half raised for the old request, just before it saw
the request fall, clear the synchronizer first. If the request fell while the DSP half was still performing an access,
the DSP half finishes that access without raising the acknowledge, and only
then takes the next request.

Test mode
---------

With ``test_mode`` high, each reset synchronizer is bypassed and the reset
pipeline takes its pin directly, so a tester controls reset without the
synchronizer's delay. ``scan_en`` is the test enable of every clock gate and
the shift enable of every scan flop.

Register crossing
=================

All settings, coefficients and counters live in the ``dsp_clk`` domain. The
APB side holds an access (address, write data, direction) in ``apb_pclk``
registers and raises a level request. The request crosses on a two-flop
synchronizer. The DSP half performs the access over the register bus, stores
the read data and a status bit, and raises the acknowledge. Read data and
status cross as held data, qualified by the synchronized acknowledge. The
handshake is four-phase: the APB side drops the request when it sees the
acknowledge, and raises a new one only once the synchronized acknowledge is
low. Once a request is raised, the APB side ends that access only on its
acknowledge, never on the reset level.

The register bus runs along the south strip. The DSP half sends a tile
select (one bit per tile, or all for a broadcast write), a register index,
write data and a write strobe. It is pipelined to the tiles and the read data
returns through registered OR stages. Its latency is fixed, and the DSP half
performs one access at a time.

Floorplan
=========

Tile size
---------

The tile outline is set from its synthesized area at 58% utilization. The
plan's first estimate, about 21,000 cells with 2,600 flops, gave 2,900 um2 of
cells and a tile of 38.88 x 129.6 um. Trial synthesis (run record "Trial
synthesis of a tile") then set ``TRANSITION_CLASSES`` = 4 and gave 2,632.6
um2 of synthesized cells with 2,000 flops. We derive the outline from that:

* Scan adds 0.0729 um2 per flop (SDFHx1 is one track wider than DFFHQNx1),
  145.8 um2 for 2,000 flops.
* The clock tree and repair are taken as another 8%, which gives 3,001 um2.
* At 58% that needs 5,174 um2 of core.
* The top stays 5:1 when the tile core is ``h = 3.2 w + 5.46`` um tall (see
  below), which at that area gives 39.366 x 131.49 um, or 729 sites of 0.054
  um by 487 rows of 0.27 um.

The tile's die adds one row at the bottom and at the top, so that the outer
rails lie wholly inside it, and is 39.366 x 132.03 um. Counted as cells and
taps over the core, the routed tile may read up to 58.9%, which is 58% for its
cells, 0.7 points for the 1,218 taps and 0.2 points for rounding the outline to
whole sites and rows. The placed tile has yet to get the 8% for the clock tree
and repair (4.3 points), and placement first removes every buffer that
synthesis inserted (1,731 cells and 127.2 um2 in run place-tile-4c, or 2.5
points), so with the rounding it may read as low as 51.7%.

Top
---

The die is a 5:1 rectangle. Tiles sit in one row in symbol order, tile 0 at
the west end, with plain channels of 8 um between them (the limit is 10 um).

==============  ===============================================================
Region          Holds
==============  ===============================================================
South strip     18 um: ADC capture under each tile, prefix network, word-carry
                copies under tiles 7 and 15, vote tree, register bus, clock trunk
West column     16 um: APB block, crossing, reset synchronizers, loop filter
                beside ``pi_code`` and ``dsp_clk`` at the south-west corner
Channels        8 um: routing and power only
North margin    4 um: decision and tile scan pins, fed from the tiles' north edges,
                and a band of rows for those pins' port buffers
East margin     4 um
==============  ===============================================================

So the die is 16 + 16 w + 15 x 8 + 4 = 140 + 16 w wide and 18 + h + 4 tall,
with w and h the tile's die. For the tile above that is 769.9 x 154.0 um, or
5.00 : 1. The tiles, the channels and the east margin are placement blockage
for the top, so the top's cells go to the strip and the west column, and
the north margin's rows (2 um of row halo above the tiles, then five rows)
take only the port buffers of the pins above the tiles. The loop filter's
registers are held at the south-west corner through global placement, so
that its logic gathers next to the ``pi_code`` pins.

Pins
----

Samples enter on the south edge in sample order, under their tile.
Decisions leave on the north edge, symbol 0 at the west end. APB, resets and
the top's scan chains are on the west edge, and ``dsp_clk`` and ``pi_code``
at the south-west corner. Each tile's sample pins lie under it in order, its
decision and scan pins on its north edge, and its bus, carry, vote and clock
pins on its south edge. Inside the tile the data flows north: correction and
slicers near the south edge, decisions and votes above them, and the counters
and accumulators fill the rest.

Layers and power
----------------

Tiles route on M1 to M6 and bring power out on M6 straps. The top routes on
M1 to M7 and carries power on M7 straps down onto the tiles, and on an M8/M9
mesh fed at points on M9 that stand for the chip's bump pattern. The static
IR-drop limit of 2% per rail is shared: 0.6% within the tile and 1.4% in the
top's grid.

Clocking
========

``dsp_clk`` enters at the south-west corner. A top-level trunk runs east in
the south strip to the middle of the row and then splits as a balanced
binary tree to the sixteen tile clock pins, one in the middle of each tile's
south edge. The trunk and tree use M6 and M7 at three times the minimum width
and twice the spacing, with large buffers, about 0.34 ps/um at SS against 0.44 on minimum M6. The top's own
registers hang from the same taps, and the tiles are tapped earlier by their
internal insertion delay. All DSP registers, tile and top, must meet 100 ps
of skew and at most 595 ps of insertion delay at the slow corner.

An estimate with minimum-width wire and stock settings gives about 625 ps
at tile 15, so the budget is split: at most 300 ps from the clock pin to each
tile's clock pin and at most 200 ps inside the tile.

As built, the tile's tree uses SLVT buffers and reaches its registers at
145.2 to 188.7 ps at SS (run make-signoff-1). The top's trunk of three BUFx12f
(SLVT) runs along the bottom of the south strip, and its three branch levels
along the top of the strip reach the tile pins at 257.3 to 279.5 ps at SS
(run make-signoff-1), inside the 300 ps split. The wide wire gets the
layer's full resistance per um in the extraction, so the wire sets each
segment's delay: a buffer with a light output stage is faster there than a
BUFx24, and repeaters every 100 um made the tree slower, not faster. Over all
33,646 DSP registers of both levels, the project's flat clock check measured
424.3 to 501.3 ps of insertion and 77.0 ps of skew at SS, 62.3 ps at TT and
54.3 ps at FF (run make-signoff-1).

The interpolator beside the corner is clocked by the clock as it arrives
there, so the ``pi_code`` budget counts from the clock pin. The loop
filter's output register sits at the corner at the early end of the skew
window. Its insertion plus 5% OCV, clock-to-output and the wire to the pin
must fit in 1204.7 - 600 - 36 = 569 ps, which allows about 440 ps of
insertion, so every DSP register must fall between about 400 and 500 ps.

``apb_pclk`` (100 MHz) is asynchronous to ``dsp_clk`` and clocks only the
APB side of the crossing in the west column. In scan shift both clocks run at
100 MHz.

Timing targets
==============

=======================  =====================================================
Item                     Target
=======================  =====================================================
``dsp_clk``              1.2047 ns, met at SS (0.63 V, 100 C) with 5% OCV,
                         hold also at FF
``apb_pclk``             10 ns, asynchronous to ``dsp_clk``
uncertainty              36 ps setup, 8 ps hold
ADC samples              480 ps input delay after the mean clock arrival
decisions                540 ps output delay before the mean clock arrival
``pi_code``              600 ps output delay, counted from the clock pin
APB                      4 ns input and output delay
scan shift               100 MHz on both clocks
clock                    skew within 100 ps, insertion at most 595 ps
=======================  =====================================================

Port delays count from the mean clock arrival at the registers, because the
ADC retimer and the PCS are lined up with the block's insertion delay. Every
input is driven by a ``BUFx2_ASAP7_75t_R`` and every output drives 4 fF.

RTL freeze
==========

The RTL is frozen at commit ``d3c647f``, the last commit that changed
``rtl/``. The routed tile of that RTL met setup and hold at every corner in
sign-off, and both levels met setup at SS after placement, so no run called
for another change. The outline is fixed with it:

==========  ==============================  ===========================================
Level       Outline                         From
==========  ==============================  ===========================================
tile        39.366 x 132.03 um die,         2,632.6 um2 synthesized at 4 classes, scan,
            39.366 x 131.49 um core         8% for tree and repair, 58% utilization
top         769.856 x 154.03 um die, 5:1    sixteen tiles, 8 um channels, 18 um strip,
                                            16 um column, 4 um margins
==========  ==============================  ===========================================

From here on an RTL change needs a reason from a report, a review or a
failing test, and the run records name it. The one change since is the metal
revision field of release 1.1 (see "ECO readiness" below), whose reason is
the design review's release 1.1 plan.

Tile boundary
=============

The tile's ports are driven from, and feed, registers in the top's south
strip, so every tile input except ``word_carry`` arrives early in the cycle.

==================  =====  =====  ==========================================================
Port                Dir    Width  Meaning
==================  =====  =====  ==========================================================
``dsp_clk``         in     1      clock pin, middle of the south edge
``tile_reset``      in     1      synchronous reset, active high, second stage of the
                                  top's reset pipeline; the tile registers it once more
``adc_sample``      in     56     stage 1, symbols 4t to 4t+3, as on the top's port
``adc_valid``       in     1      stage 1
``spec_map``        out    8      stage 5 tile map
``carry_table``     in     8      stage 7, ``T_t(c)`` in bits 2c+1:2c
``word_carry``      in     2      word-carry register (west or east copy)
``carry_out``       out    2      last decision, straight from the selects
``dec_symbol``      out    8      stage 8 decisions, symbol 4t+i in bits 2i+1:2i
``vote_sum``        out    4      stage 9 tile vote sum, 0 for a bubble
``reg_select``      in     1      register bus: this tile is addressed, one cycle
``reg_write``       in     1      register bus: write
``reg_index``       in     8      register bus: register index
``reg_wdata``       in     32     register bus: write data
``reg_rdata``       out    32     register bus: read data, 0 when not answering a read
``scan_en``         in     1      scan enable and clock-gate test enable
``scan_in``         in     8      chains 0 to 7 of the tile
``scan_out``        out    8      chains 0 to 7 of the tile
==================  =====  =====  ==========================================================

The top sends ``dec_valid`` from its own stage-8 valid register, and the
tile keeps its own valid pipeline from ``adc_valid``.

A register access reaches a tile as a one-cycle strobe on ``reg_select``.
The tile registers the strobe and its fields at edge ``k``. At edge ``k + 1``
a write takes effect, and a read loads ``reg_rdata`` with the register's
value from before that edge. ``reg_rdata`` is 0 in every other cycle, so the
top can OR the answers of all tiles.

ECO readiness
=============

From release 1.1 each level can take a fix after tape-out on the metal and
via masks alone, and a part tells which metal revision it carries.

Spare cells
-----------

Spare cells stand in clusters on a regular grid, so that every standard cell
of a level lies within 25 um of a cluster. A fix then finds its gates within
a short wire. Each cluster holds cells that cover the usual fixes:

=================  =====  =============================================
Cell (LVT)         Count  Use
=================  =====  =============================================
``INVx2``          2      inversion, small delay
``NAND2x1``        2      gating, with an inverter an AND
``NOR2x1``         2      gating, with an inverter an OR
``AOI22x1``        1      a two-way mux or an AND-OR term
``OAI22x1``        1      an OR-AND term
``XOR2x1``         1      a parity or a comparison bit
``BUFx4``          1      a repeater or a fanout split
``SDFHx1``         2      a register, with a scan input
``ICGx2``          1      a clock gate for a new register bank
``TIELOx1``        1      ties every input of the cluster
=================  =====  =============================================

Every cell is on the flow's allowed list. An ``ICGx1`` would be barred, and it
would also add about 34 ps at SS to a 20-flop bank, past the tile's 200 ps of
internal insertion. The tile carries two columns of clusters about 20 um apart
in each direction. The top carries clusters along the south strip about every
40 um and in the west column. Spares are created after global placement and
after the chains are stitched, at their grid places and ahead of detailed
placement, with names that begin with ``spare_``, so that the stitch and the
tree builder can tell them apart and no spare is in a scan chain. Inputs are
tied low and outputs are left open. A spare flop's clock pin is tied, so it is
not on the tree. The logic gates are kept from resizing, buffering and removal
(``dont_touch``). The flops and the clock gate are fixed in place but stay
free, because a ``dont_touch`` flop stops the tree builder. The project's
cell figures count spares apart from the design's cells, and the tile's
utilization band of 51.7 to 58.9% counts them in.

Metal revision
--------------

Each level has a read-only eight-bit metal revision field: bits 23:16 of the
top's ``config`` and the tile register ``revision`` (interface document,
"Top registers" and "Tile registers"). Each bit is the output of a
``TIELOx1`` instantiated by the wrapper ``cdr_revision``, and the flow places
a ``TIEHIx1`` right beside each one. A metal-only ECO flips a bit by moving its
wire from the one cell to the other. Both fields read 0 in release 1.1.

Metal-only ECO
--------------

A metal-only ECO is a scripted stage on the routed database of a level. It
takes a list of spare-cell connections and an RTL patch that implements the
same change. It connects the spares, routes only the changed nets in a
scratch session from the DEF in which every other net is held as special
wiring, splices their wiring back and writes the GDS again. The RTL patch is
applied to a copy of the RTL and synthesized, and sign-off compares the
result with it (``equiv``). Its own configuration per level freezes the
placement, the base layers, the clock tree, the pins and the outline, and
holds the shapes of every routing layer. The nets that the ECO rewires are
its exceptions, each with its reason and the spares it uses, so that a
neighbour moved on the ECO's own layers still fails. New wiring stays on M2
to M5.

Timing views
------------

The top is timed through the tile's Liberty views, so a view must not be more
optimistic than the layout. On every path across the tile's boundary, at SS,
TT and FF, the slack through the view may exceed the flat slack of both
netlists by at most 5 ps, for setup and for hold alike. For hold a slower
view is the optimistic one, so the bound is on slack and not on delay.

Views are written for both modes at SS, TT and FF, one corner a session. The
shift views hold the clock gates' SE pins at 0, because the timer passes no
rising edge through the ASAP7 clock gate with SE at 1, and the gated registers
would otherwise lose their clock and every arc behind them. The top's
sign-off reads the functional views, and the shift views are for the
integrator. Every view carries ``pg_pin`` groups for VDD and VSS with its
corner's voltage, and each signal pin names its related supplies.
