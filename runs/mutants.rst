========================
Mutants on the testbench
========================

signoff draws 30 mutants over all modules and 20 more in control logic, and
the bench must catch 26 and 14 of them. We ran the draw three times on the
top, each with ``signoff run signoff/cdr_top.toml --only mutants``. One
mutant of the 30 and two of the 20 were proved to change no output in every
run, and the counts below leave them out.

==========================  ============  ===============  ============================
Run                         All (of 30)   Control (of 20)  Bench
==========================  ============  ===============  ============================
first bench, 8 classes      21 (70%)      13 (65%)         eight runs, reads of tiles
                                                           0, 7 and 15 only
all-tile sweeps, 8 classes  26 (87%)      18 (90%)         registers over all tiles,
                                                           saturated counters, accesses
                                                           during a held reset
balanced case, 4 classes    28 (93%)      19 (95%)         nine runs with ``balanced``
unclassified codes, 4       30 (100%)     19 (95%)         eleven runs: APB reset at a slow
classes                                                    DSP clock, test mode, counters
                                                           through 0xFEFFF
==========================  ============  ===============  ============================

Every mutant sits in one of the sixteen tiles, and most of the first run's
survivors were in tiles that nothing read back (counters of tile 1, the
register decode of tile 5, the accumulator write decode of tile 9). The
others were single votes, which the majority sign hides when the vote sum is
far from zero, and the speculative chain of one tile, whose decisions hardly
depend on the previous symbol when the tap is small. The fix was in the
tests: the registers run now reads every register of every tile, and the
``balanced`` case has strong post-cursor ISI, per-tile coefficients and a
vote sum within one of zero in a quarter of its words.

The third run left three survivors: a class-enable constant bit in tile 12
(an unclassified class code that votes), one bit of a counter's saturation
compare in tile 3 (a counter that stops at 0xFEFFF), and PENABLE held high in
the APB response state. The cases now map transitions to every unclassified
code while single votes show, and preset counters to count through 0xFEFFF,
and the fourth run caught both.

PENABLE in the response state
=============================

One survivor stays in the control draw of the fourth run, listed as:

.. code-block:: text

   109,control,survived,,"rtl/top/top_apb_regs.sv:143: u_apb_regs.apb_penable
   stuck at 1 as the condition of 'if (apb_penable) begin', in the logic of
   u_apb_regs.apb_pslverr"

Yosys splits the response state's branch by register, so the stuck PENABLE
reaches only the PSLVERR register. PREADY and the state machine still wait
for PENABLE. The mutant clears PSLVERR on every edge in the response state,
and the design keeps it until the edge that sees PENABLE.

The outputs can differ only if the slave sits in the response state, with
PREADY high, on an edge where PENABLE is low. With an error response, the
simplest case is a read of an unmapped address whose setup phase lasts two
cycles. The design ends it with PSLVERR, and the mutant with OKAY and PRDATA
0. APB3 rules this out, because the setup phase lasts exactly one cycle and
the master then holds PSEL and PENABLE high until it sees PREADY. The slave
enters the response state on the setup edge or during the access phase, so
every later edge in that state sees PENABLE high.

An APB reset is the only legal way for the master to drop PENABLE while
PREADY is high. The master is reset at once, but the slave takes
``apb_presetn`` through a two-flop synchronizer and stays in the response
state for two more edges. If F is the first ``apb_pclk`` edge that samples the
pin low, the slave is reset on edge F + 2. A master that starts in the first
cycle after the pin rises has its setup phase sampled at F + 2 at the
earliest, and its first access-phase edge is F + 3, where PREADY is low on
both. The difference therefore never reaches an access phase.

The interface document (Ninebark-CDR interface, section APB) states that the
slave is APB3 and gives outcomes only for APB3 accesses. The rows for an APB
reset in its section "Where requests meet" hold on both, and neither says
what PSLVERR shows while PENABLE is low. A setup phase longer than one cycle
is not an APB3 access, so its outcome is left free. We add no test for it,
and the mutant stays a survivor for that reason. It is one of the six misses
that the control draw allows, with 19 of 20 caught.

We checked this with a scratch probe outside the repository, which is not
part of the bench. It drives ``cdr_top`` built from the repository's RTL and
from a copy carrying the mutant (Verilator 5.046), and traces the APB ports at
every ``apb_pclk`` edge. In the reset cases an access X is cut by a pulse on
``apb_presetn``, and a read of ``id`` starts in the first cycle after the pin
rises.

===========================================  =====  ============  ============
Sequence                                     Cases  Edges that    Of those, in
                                                    differ        access phase
===========================================  =====  ============  ============
Unmapped read, 1-cycle setup                 1      0             0
Unmapped read, 2-cycle setup                 1      1             1
Write to ``id`` (read-only), 1-cycle setup   1      0             0
Write to ``id`` (read-only), 3-cycle setup   1      2             1
Read of ``id``, 1-cycle and 2-cycle setup    2      0             0
Unmapped read X, 10 ns APB reset             20     14            0
Unmapped read X, 25 ns APB reset             20     14            0
Read X of ``id``, 10 ns APB reset            60     0             0
Unmapped read X, 3 ns APB reset              20     19            5
===========================================  =====  ============  ============

The pulses start 0.5 ns to 29 ns after the edge that opens X's setup phase
(up to 89 ns for X reading ``id``), in steps of 1.5 ns. After every 10 ns and
25 ns pulse the read of ``id`` waited 8 cycles and returned 0x4E424344 with
OKAY, on both.

The 3 ns pulses show a gap in the documents rather than in the bench. In
five of those cases the pulse fell between two ``apb_pclk`` edges while X was
in the response state, so it reset the master but no edge of the slave's
synchronizer saw it. The following read of ``id`` then ended at once with X's
response and was never performed (PSLVERR on the design, OKAY with PRDATA 0
on the mutant). Neither meets the row for an access after an APB reset, so
this case can't carry a test either. The integration notes (section Resets)
gave no minimum low time for ``apb_presetn``, and now ask for one full period
of ``apb_pclk``, because a pulse that no rising edge of ``apb_pclk`` samples
leaves the slave out of the reset.
The bench's own APB resets are 10 ns long and always sampled.

The probe sweeps offsets and is not a proof. The mutant proof that signoff
runs has no APB3 constraints and finds a difference within three frames, as
expected. The bench did not change after the probe. make-signoff-1 drew the
mutants again: the top caught 30 of 30 and 19 of 20, with the same survivor
109, and the tile caught every mutant of both sets.

The east word-carry copy with its reset inverted
================================================

A fault from outside the draw survived every run of the bench: in
``rtl/top/top_carry.sv`` the east copy of the word carry (the register under
tile 15 that feeds tiles 8 to 15) with ``if (reset)`` turned into
``if (!(reset))``. Out of reset the copy then loads 0 on every edge and never
takes ``carry_out``. Built with Verilator 5.046 from a copy of the RTL
carrying the fault, the bench passed all eleven runs of the sign-off list.
The reference model with its east copy held at 0 gave the same outputs as
the model itself on every line of the seven cases under ``tests/cases``.

The copy reaches an output only through the carry tables of tiles 8 to 15.
Tile t takes ``T_t(wc)``, the word carry passed through the maps of tiles 0
to t - 1, so at least 32 symbols. A symbol whose candidates agree for every
hypothesis makes the chain constant, and in each of those cases every table
of tiles 8 to 15 came out constant: their decisions never depended on the
word carry, and the held copy changed nothing. (Tile 0's table is the
identity, so the west copy shows at once.)

The ``carry`` case (``+test=carry``, 675 lines, 397 valid words in bubble
runs) is made for this. Its line has a post-cursor equal to its main cursor
(10 per level unit), the tap is set to match with adaptation off, and symbols
0 to 59 of each word alternate between ``x`` and ``3 - x`` so that the line
sits at zero. Each of those symbols maps carry-in ``c`` to ``3 - c``, so every
carry table is a bijection and only the word carry settles tiles 0 to 14.
Symbols 60 to 63 are random and decided firmly, so the word carry takes all
four values. The generator checks that every word is decided as sent and
that each of tiles 8 to 15 meets each word-carry value through a bijective
table at least 20 times (86 at the fewest). The generator's tests
(``model/test_gen_cases.py``) hold each copy of the model's word carry at 0
and require the case's expected decisions to change on at least 100 lines,
and see the check fail on random words and on a tap that misses the
post-cursor.

With the fault, ``+test=carry`` failed with 1002 errors, the first at line
10, where symbol 32 was decided 3 against the model's 0. The RTL as it
stands passed all twelve runs. Both benches were built outside the
repository with Verilator 5.046.

The top's draw was run again with the case in the bench (``signoff run
signoff/cdr_top.toml --only lock,design,bench,coverage,mutants``, on the
tree committed as e392c13, and again by CI on a clone of it). It caught 30 of
30 and 19 of 20, with the same survivor 109, which that run lists at line 147
of ``rtl/top/top_apb_regs.sv`` (the listing above is the fourth run's).
