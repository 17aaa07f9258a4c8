=============
Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it. Only faults shown by a failing
case are listed. A second reading of the plan added cases 14 to 16. Every
row below was fixed in the plan unless it says otherwise. The last column names the testbench run
(``+test=...``) or the implementation run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - One word-carry register under tile 15 drives tile 0 about 700 um
       away, then five selects. Clock-to-output, the wire, the selects,
       setup, OCV, uncertainty and skew add up to about 1,217 ps against
       1,204.7 ps.
     - high
     - Two copies of the word-carry register, under tiles 7 and 15, both
       loaded from tile 15's ``carry_out``. Tile 0's ``word_carry`` arrival
       (about 350 ps) is a tile input budget.
     - Placed and signed-off timing at SS of the loop and of the west copy
       to tile 0, listed in the run records.
   * - 2
     - Clock insertion to tile 15 on minimum-width M6 with stock settings
       comes to about 625 ps against 595 ps.
     - high
     - Double-spaced M6 and M7 trunk and tree at three times the minimum
       width with large buffers, ICGx2 or larger, and a split budget of
       300 ps to the tile clock pin and 200 ps inside the tile.
     - The flat skew and insertion script at every corner on the routed
       levels.
   * - 3
     - The interpolator is clocked at the corner. Counted from the clock
       pin, a ``pi_code`` register at 490 ps of insertion misses the 600 ps
       output budget by about 13 ps.
     - medium
     - The ``pi_code`` budget counts from the clock pin. The loop filter's
       output register sits at the corner at the early end of the skew
       window (about 440 ps at most).
     - Signed-off timing of ``pi_code`` at SS, and the flat skew script.
   * - 4
     - A clock gate whose enable is only the LMS or counter update blocks a
       reset or a register write while traffic is idle, so banks keep stale
       values.
     - high
     - Each gate's enable is the update OR the synchronous reset OR a
       register-bus write or clear of that bank. The test enable is
       ``scan_en``.
     - ``+test=dsp_reset`` (reset while idle, every bank read back) and
       ``+test=registers`` (writes and clears before any traffic).
   * - 5
     - A short DSP reset during an APB write lets the DSP half perform the
       write after its reset while the APB side reports PSLVERR, and a pulse
       shorter than one ``apb_pclk`` period may not be seen by the APB side.
     - high
     - The DSP reset reaches the APB side as a synchronized level. During
       reset the DSP half's acknowledge follows the request with error status
       and performs nothing.
     - ``+test=dsp_reset_short``
   * - 6
     - If the APB reset reached the DSP half, a pulse that ``dsp_clk`` sees
       but ``apb_pclk`` misses clears the held read data under a read that
       then completes with OKAY.
     - medium
     - The APB reset never reaches the DSP half. It forces the request low,
       and the APB side holds PREADY low until the synchronized acknowledge
       is low.
     - ``+test=apb_reset``
   * - 7
     - If the capture register leaves reset before the tiles, a word taken
       in the first cycle is dropped in a tile still in reset.
     - medium
     - Every DSP register takes the reset through three registers after the
       synchronizer and leaves reset on the same edge.
     - ``+test=dsp_reset``: a valid word launched in the first accepted
       cycle is checked at ``dec_symbol`` and through ``pi_code``.
   * - 8
     - Only the decisions were registered at stage 8, so at stage 9 the first
       vote of each tile and the phase-0 tap error use the next word's carry
       (16 of 64 votes wrong).
     - medium
     - Each tile registers its selected carry-in beside its decisions.
     - The model's bit-exact compare of ``pi_code``, counters and
       coefficients in every data-path run.
   * - 9
     - Gain and offsets are used at stage 3 and thresholds and the tap at
       stage 4, so a single stated adaptation lag is wrong for one group.
     - low
     - The specification states the lag of each group, and the model uses
       them.
     - ``+test=workload`` and ``+test=bubbles`` with adaptation running.
   * - 10
     - Counting the capture register as written one edge after the launch
       put ``pi_code`` one edge later than the stated 12 cycles.
     - low
     - The ADC launches at edge 0 and stage n is written at edge n, so
       ``pi_code`` first changes at edge 12.
     - ``FIGURE phase_latency_cycles`` of ``+test=workload``, held to 16 by
       the locked goal.
   * - 11
     - Which ``dsp_clk`` edge catches an APB request depends on the clocks'
       phases, so a cycle-exact expectation for a write or counter read in
       traffic can be off by one word.
     - medium
     - Data-path writes are made inside runs of bubbles longer than the
       crossing's latency, counter reads in traffic are checked against a
       range, and the testbench's clocks never have coincident edges.
     - Every run on the RTL and on both netlists.
   * - 12
     - A tile may stay under the 42,000-cell cap and still not fit the 58%
       outline fixed at RTL freeze.
     - low
     - None in the cap, which bounds synthesis. The outline at freeze is
       derived from trial synthesis at 58%.
     - The utilization and outline script at every placement.
   * - 13
     - The platform bars SDF*, ICG* and *xp* cells, and the design needs scan
       flops and clock gates.
     - low
     - The flow sets its own don't-use list.
     - The cell census of the placed netlist in the floorplan and scan
       check.
   * - 14
     - A DSP reset seen late by the APB side: a write raised just after the
       DSP half left reset is performed and acknowledged, the APB side ends
       it on the reset level with PSLVERR, and the late acknowledge then
       completes the next read with stale data.
     - high
     - Once a request is raised, the APB side ends that access only on its
       acknowledge. The reset level ends at once only an access that has
       raised no request.
     - ``+test=dsp_reset_short``
   * - 15
     - An APB reset during a long tile read drops the request while the
       acknowledge is still low, so the old access's acknowledge completes
       the next access and a write is lost.
     - high
     - The DSP half records a request that falls during its access, finishes
       that access without an acknowledge, and only then takes the next
       request. After its reset the APB side also waits three cycles before
       it raises a request.
     - ``+test=apb_reset_slow``, which runs ``dsp_clk`` slower than its rate
       so that the request falls while the DSP half is busy. At 830 MHz a
       tile access ends before a cut request can fall, and
       ``+test=apb_reset`` covers that case.
   * - 16
     - A DSP reset just after a read finished clears the held read data
       while its acknowledge is still in the APB synchronizer, so the read
       returns zero with OKAY.
     - medium
     - The held read data is not reset, and the status resets to error.
     - ``+test=dsp_reset``: reads hit by a reset at eight phases.

Release 1.1
===========

The release 1.1 section of the plan was read against the released design,
its scripts and the sign-off tool's documented traps, hunting faults of all
three kinds. Rows R1 to R5 come from that reading. Rows F1 to F3 are findings
on release 1.0 itself.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Spare flops created before placement reach the scan stitch, whose
       clock lookup finds only a tie cell and stops, and a ``dont_touch``
       spare flop stops the tree builder (ODB-0370).
     - high
     - Spares are created after global placement and the stitch, named
       ``spare_*``. Only the logic gates are ``dont_touch``; the flops and the
       clock gate are fixed but free.
     - Both levels built to GDS with spares by ``make signoff``, and the
       scan flush of every chain in ``make checks`` (make-signoff-3).
   * - R2
     - A bound of "within 5 ps of flat, or slower" hides hold misses: a view
       12 ps slow on ``adc_sample`` reads positive hold at the top while
       flat timing reads -2 ps.
     - high
     - The slack through the view may exceed the flat slack by at most 5
       ps, for setup and hold alike, on every boundary path at SS, TT and
       FF.
     - The view-against-flat table of the flat timing check
       (make-signoff-3, runs/views_func.rst and runs/views_shift.rst), seen
       to fail on a view with a shifted arc (runs/views.rst).
   * - R3
     - A plain reroute on the routed database moves neighbours and the top's
       M6 and M7 clock trunk, and a check of instance places alone passes it.
     - high
     - Changed nets are routed in a scratch session from the DEF with every
       other net held as special wiring, and spliced back. Sign-off's
       ``frozen`` and ``equiv`` judge the result; the project writes no check
       of its own.
     - The trial metal-only ECO (revision bit 0 of each level) judged by
       sign-off's ``frozen``, ``equiv``, routing, DRC, LVS and timing on
       make-signoff-3's databases (runs/metal_eco.rst).
   * - R4
     - Shift views lose the gated registers: with SE at 1 the timer passes
       no edge through the ASAP7 clock gate, so the counters' and
       accumulators' scan pins have no arcs. Sign-off takes one view a
       corner, not one a mode.
     - medium
     - Shift views are written with the gates' SE held at 0, and every scan
       pin is checked for arcs. The top's sign-off names the functional
       views; the shift views are for the integrator, with flat shift timing
       at SS and FF in the project's checks.
     - The hand-off check of the views' modes, pins, arcs and supply pins
       (``make handoff`` in make-signoff-3, seen to fail with
       ``make handoff-bad``), and flat shift timing in ``make checks``.
   * - R5
     - ``NAND2xp5``, ``NOR2xp33``, ``AOI22xp5``, ``OAI22xp5``, ``XOR2xp5``
       and ``ICGx1`` match the flow's don't-use patterns, and an ``ICGx1``
       on a 20-flop bank adds about 34 ps at SS, past the tile's 200 ps.
     - medium
     - Clusters use allowed LVT cells: ``INVx2``, ``NAND2x1``, ``NOR2x1``,
       ``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``BUFx4``, ``SDFHx1``,
       ``ICGx2``.
     - The spare census of the floorplan summary (make-signoff-3), seen to
       fail on a cluster with a don't-use cell and on a grid with a gap
       (runs/spares.rst).
   * - F1
     - The README named a release by a tag that a clone of the repository
       does not hold.
     - low
     - Releases are named by commit in the release list, with what changed
       and the run that signed each off.
     - The release list (doc/releases.rst).
   * - F2
     - The README said the router's own rule check reported markers "that
       sign-off does not judge". Sign-off's routing check runs the same
       checker and leaves out only its false markers at the checker's tile
       edges.
     - medium
     - Every marker is classified by rule and place, and the routed ECO
       stage reroutes the nets of every real marker between two nets until
       none is left.
     - The marker classification in the ECO report of each level, from
       make-signoff-3 (runs/router_markers.rst and the closure record).
   * - F3
     - The scan-chain order at the top was left untried as the fix at the
       cause for the FF hold links that the ECO buffers.
     - low
     - Not tried in release 1.1, because the spares are created after the
       stitch and leave the chains as they were. The hold buffers stay.
     - The ECO report's hold buffer count of both releases in the closure
       record (7 in make-signoff-2, 6 in make-signoff-3).
