=========================
Ninebark-CDR interface
=========================

This is what is seen at the ports of ``cdr_top`` and in its registers. The
function behind them is in the specification.

Ports
=====

================  =====  =========  ==========  =================================================
Port              Dir    Width      Clock       Meaning
================  =====  =========  ==========  =================================================
``dsp_clk``       in     1                      DSP clock, 830.08 MHz, south-west corner
``dsp_rst_n``     in     1          async       DSP reset, active low
``adc_sample``    in     896        dsp_clk     64 symbols, symbol k in bits 14k+13:14k
``adc_valid``     in     1          dsp_clk     the word on ``adc_sample`` is valid
``dec_symbol``    out    128        dsp_clk     decision k in bits 2k+1:2k, level index 0 to 3
``dec_valid``     out    1          dsp_clk     ``dec_symbol`` holds a new word
``pi_code``       out    8          dsp_clk     phase code to the interpolator
``apb_pclk``      in     1                      APB clock, 100 MHz, asynchronous to ``dsp_clk``
``apb_presetn``   in     1          async       APB reset, active low
``apb_paddr``     in     16         apb_pclk    byte address, bits 1:0 are ignored
``apb_psel``      in     1          apb_pclk
``apb_penable``   in     1          apb_pclk
``apb_pwrite``    in     1          apb_pclk
``apb_pwdata``    in     32         apb_pclk
``apb_prdata``    out    32         apb_pclk
``apb_pready``    out    1          apb_pclk
``apb_pslverr``   out    1          apb_pclk
``scan_en``       in     1                      scan shift enable, and clock-gate test enable
``test_mode``     in     1                      bypasses the reset synchronizers
``scan_in``       in     136        shift       chains 0 to 7 of the top, 8t+8 to 8t+15 of tile t
``scan_out``      out    136        shift       as ``scan_in``
================  =====  =========  ==========  =================================================

Within symbol k of ``adc_sample``, bits 6:0 are the data sample and bits 13:7
the edge sample, both 7-bit two's complement. The edge sample lies between
symbols k-1 and k.

ADC and PCS
-----------

The ADC launches a word on every ``dsp_clk`` rising edge, and the block
captures it on the next. The word launched at edge ``n`` gives its decisions
on ``dec_symbol`` after edge ``n + 8``, with ``dec_valid`` high if the word
was valid. During bubbles and reset ``dec_valid`` is low. ``dec_symbol``
changes only with a valid word, and reads 0 after a DSP reset.

Interpolator
------------

``pi_code`` is the phase accumulator's upper byte. It changes at the
stage-12 edge of a valid word, 12 edges after the word's launch, and on the
edge that a ``loop_phase`` write takes effect. It reads 0 after a DSP reset.
Early votes raise it. A higher code must move the sampling point later.

APB
---

The slave is APB3. Every access has wait states while it crosses into the
DSP domain and back: at the rated clocks 4 ``apb_pclk`` cycles for an access
alone, and 4 to 8 for the first access after an APB reset. PREADY, PRDATA
and PSLVERR come from registers. PRDATA is 0 on writes and on errors.

An access ends with PSLVERR, and has no effect, when it:

* addresses no register, or reads a broadcast address;
* writes a read-only register;
* starts while the DSP side is in reset, as seen through its synchronizer,
  or is still pending when a DSP reset reaches the crossing.

The first two kinds, and an access that starts while the DSP reset is seen,
raise no request and end with no wait state: PREADY is high in the access
phase, provided the acknowledge of the previous access has already fallen (at
the rated clocks, by the end of the previous access).

Address map
===========

=============  ===========  ===========  ==========================================
``paddr``      Bits 13:10   Bits 9:2     Space
=============  ===========  ===========  ==========================================
``0x0000``     0            index        top registers
``0x8000``     tile t       index        registers of tile t
``0xC000``     any          index        broadcast write to all tiles, writes only
=============  ===========  ===========  ==========================================

Bit 14 selects broadcast within the tile space. In the top space, an address
with any of bits 14:10 set is unmapped.

Top registers
-------------

=====  ===================  ====  ==========  ===============================================
Index  Name                 Type  Reset       Fields
=====  ===================  ====  ==========  ===============================================
0x00   ``id``               RO    0x4E424344  identifier
0x01   ``config``           RO    see right   7:0 tile count (16), 15:8 ``TRANSITION_CLASSES``,
                                              23:16 metal revision
0x02   ``loop_ctrl``        RW    0x004       3:0 ``kp``, 7:4 ``ki``, 8 ``freeze``
0x03   ``loop_phase``       RW    0           15:0 phase accumulator ``phi``
0x04   ``loop_integrator``  RW    0           23:0 integrator ``I``, reads zero-extended
=====  ===================  ====  ==========  ===============================================

Tile registers
--------------

=============  ==================  ====  ==========  ========================================
Index          Name                Type  Reset       Fields
=============  ==================  ====  ==========  ========================================
8p + 0         ``thr0`` (phase p)  RW    0xD800      15:0 accumulator (coefficient -40)
8p + 1         ``thr1``            RW    0x0000      15:0 accumulator (0)
8p + 2         ``thr2``            RW    0x2800      15:0 accumulator (40)
8p + 3         ``gain``            RW    0x4000      15:0 accumulator (64, unity)
8p + 4         ``data_offset``     RW    0x0000      15:0 accumulator
8p + 5         ``edge_offset``     RW    0x0000      15:0 accumulator
8p + 6         ``tap``             RW    0x0000      15:0 accumulator
0x20           ``adapt_ctrl``      RW    0x31F       0 thresholds, 1 gain, 2 data offset,
                                                     3 edge offset, 4 tap (enables);
                                                     10:8 ``mu`` (step ``2^mu``)
0x21           ``ref_level``       RW    0x14        7:0 ``R``, unsigned
0x22           ``class_map0``      RW    0x16704264  4 bits per transition index 0 to 7
0x23           ``class_map1``      RW    0x5735      4 bits per transition index 8 to 11
0x24           ``class_enable``    RW    0x00F       one bit per class
0x25           ``class_level``     RW    see below   2 bits per class: 0 to 2 select
                                                     ``thr0`` to ``thr2``, 3 selects 0
0x26           ``stats_ctrl``      RW    0x1         0 counting enable; 1 clear all
                                                     (write 1, reads 0)
0x27           ``revision``        RO    0           7:0 metal revision of the tile
0x80 + 32p     ``count``           RW    0           19:0 count of phase p, class c,
+ 2c + o                                             outcome o (0 early, 1 late)
=============  ==================  ====  ==========  ========================================

Index ``8p + 7`` and every index not listed is unmapped. A register or field
for a class at or above ``TRANSITION_CLASSES`` does not exist: its counters
are unmapped, and its bits in ``class_enable`` and ``class_level`` read 0 and
ignore writes. ``class_level`` resets to 1 for every class but class 4 (0)
and class 5 (2), which is 0x55 for the built 4 classes (0x5855 for 8 and
0x555855 for 12). ``config`` reads 0x000410. With 4 classes each tile has 32
counters, at indices 0x80 + 32p + 2c + o for c = 0 to 3.

The metal revision fields (``config`` bits 23:16 at the top and ``revision``
in each tile) are driven by tie cells and have no reset. They read 0 in
release 1.1, and a metal-only change of a later revision sets them. A write
to ``revision``, in one tile or by broadcast, ends with PSLVERR and has no
effect.

The accumulators read and write all 16 bits, and read back zero-extended.
A write to a counter loads it with bits 19:0 of the written data, so writing
0 clears it. Bits outside a register's fields read 0 and ignore writes.
Class map entries keep all four bits whatever ``TRANSITION_CLASSES`` is, and
an entry at or above it reads back as written. A ``loop_integrator`` write
takes bits 23:0 as a two's complement value. Every write to ``stats_ctrl``
sets the counting enable from bit 0, and bit 1 clears all counters in the
same cycle, so 0x3 clears and keeps counting and 0x2 clears and stops. A
broadcast write to an unmapped index ends with PSLVERR and writes no tile.
In the broadcast space bits 13:10 are ignored.

Where requests meet
===================

===========================================  ====================================================
Case                                         Outcome
===========================================  ====================================================
A write to an accumulator and its LMS        the write wins; that update is lost
update on the same edge
A counter write, or a clear-all, and an      the write or the clear wins; that increment is lost
increment on the same edge
A write to ``loop_phase`` or                 the write wins; that word's update of the written
``loop_integrator`` and a loop update        register is lost, the other register still updates
A read of a counter, an accumulator,         returns its value at the edge the tile or the top's
``loop_phase`` or ``loop_integrator`` while  register block samples it, between the values
traffic updates it                           before and after the access
A class map, level or enable change, or an   takes effect in each tile at one edge. Every word
``adapt_ctrl`` change, in traffic            votes, counts and adapts wholly by the old or the
                                             new setting in that tile. For a broadcast write
                                             the edge is the same in every tile. Which word is
                                             the first to see it depends on the clocks' phases
An access while a DSP reset is seen          ends at once with PSLVERR and no effect
An access pending when a DSP reset starts    ends with PSLVERR on the DSP half's acknowledge,
                                             unless that was already raised. Any effect it had
                                             is cleared by the reset
An access in the first cycle after a DSP     ends at once with PSLVERR while the APB side still
reset ends                                   sees the reset level (until two to three
                                             ``apb_pclk`` cycles after edge ``E + 4``, ``E``
                                             being the first ``dsp_clk`` edge that samples
                                             ``dsp_rst_n`` high), and is performed normally
                                             after that
An APB reset during an access                the access is abandoned with no response. A write
                                             may or may not take effect. The next access waits
                                             until the DSP half has finished the old one
An access whose setup phase is sampled at    waits (PREADY low) for three ``apb_pclk`` cycles
the second ``apb_pclk`` edge that samples    and then until the synchronized acknowledge is
``apb_presetn`` high                         low, then is handled as an access that starts at
                                             that moment
===========================================  ====================================================

Reads of accumulators and settings taken while no valid word is in the
pipeline return stable values. Writes that change the data path should be
made inside a run of bubbles of at least 12 cycles on both sides of the
write.
