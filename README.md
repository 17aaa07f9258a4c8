# Ninebark-CDR

Ninebark-CDR is the receive clock-recovery and decision-feedback equalizer
partition of one 106.25 Gb/s PAM4 SerDes lane, in ASAP7 at 830.08 MHz. Every
cycle it takes 64 data and 64 edge samples from the ADC, returns 64 PAM4
decisions to the PCS and steers the phase interpolator with an 8-bit phase
code. Sixteen identical tiles (`cdr_tile`, four symbols each) equalize, slice,
detect phase and adapt. A control top (`cdr_top`) holds the ADC capture, the
decision carry across tiles, the vote reduction, the CDR loop filter and an
APB3 register block. The tile is hardened once and placed sixteen times.

![cdr_top routed](runs/cdr_top_routed.png)

**Status: release 1.0, signed off. The release 1.1 candidate is not
released.** Release 1.0 is commit `d956b03`, signed off by make-signoff-2
(see [doc/releases.rst](doc/releases.rst)). The release 1.1 candidate,
commit `5bc1ceb`, adds spare-cell clusters and an 8-bit metal revision field
to both levels, a metal-only ECO stage with its own sign-off configuration
per level, the marker classification of the routed ECO stage, and timing
views for both modes with supply pins. One `make signoff` from a clean
checkout of it, with an empty build folder and 8 threads (run
make-signoff-3), rebuilt both levels to GDS, and sign-off passed on both:

    SIGNOFF PASS cdr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cdr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It ended MAKE SIGNOFF FAIL, because the project's flat timing check failed.
Its table read the tile's view more optimistic than flat timing by more
than the 5 ps allowed on five boundary groups (5.8 to 8.7 ps, at TT and FF).
Those are the groups whose paths run between a tile pin and a top port, and
the two sessions counted the top's port delays from different reference
registers. Timed from the same registers, every group came within 2.9 ps
(runs/views.rst), so the comparison, not the view, needs the fix. Flat hold
at FF is +9.9 ps, 0.1 ps under release 1.0's 10 ps margin. The shift
view misses the same bar on three groups at FF, where flat shift hold is
+8.1 ps. These stand in `signoff/pending` with their figures. The run's
hand-off and per-corner steps also failed, on faults of the project's own
scripts (an input that the RTL leaves unread, and the spare flops' tied
clocks). With both fixed afterwards, the hand-off check passed on the run's
databases, while the flat part of the per-corner reports still stops (see
the closure record). The trial metal-only ECO on
make-signoff-3's databases passed sign-off's `frozen`, `equiv`, routing,
DRC, LVS and timing on both levels, the top's DRC in a run of its own
([runs/metal_eco.rst](runs/metal_eco.rst)).

Run names refer to the table in [runs/runs.rst](runs/runs.rst), which gives
each run's commit. The candidate's run is recorded in
[runs/closure.rst](runs/closure.rst), the spares in
[runs/spares.rst](runs/spares.rst), the views in
[runs/views.rst](runs/views.rst), the router's markers in
[runs/router_markers.rst](runs/router_markers.rst) and the trial metal ECO in
[runs/metal_eco.rst](runs/metal_eco.rst).

To rebuild a release, check out its commit clean, with an empty `build/`
and the tools below, and run `make signoff NUM_CORES=8 RUN=name`. At 8
threads the flow repeats exactly, so the same figures come back. The
hand-off views then lie in `build/handoff`, and the per-corner reports in
`build/reports/timing`.

The RTL is frozen at commit `d3c647f`, with a tile of 39.366 x 132.03 um and
a die of 769.856 x 154.03 um (5:1). The revision fields of the release 1.1
candidate (commit `0cb8728`) are the one RTL change since, with their reason in the
design review's release 1.1 plan. Later RTL changes need a reason from a
report, a review or a failing test.

## Targets and measured figures

The candidate's figures come from make-signoff-3 at `5bc1ceb`: sign-off of
each level, the flow's final reports and the run's own checks (scan flush,
flat timing and the view table). The rows for clock insertion and skew,
utilization, cells, spares and SLVT share come from the project's checks run
afterwards on make-signoff-3's databases from commit `a2c8b29`, because
`make checks` stopped at the failed flat timing check. Release 1.0's figures
come from make-signoff-2 at `d956b03`. Rows marked open are in
`signoff/pending`.

| Target | Limit | Release 1.1 candidate | Release 1.0 |
|---|---|---|---|
| DSP clock, setup at SS with 5% OCV | 1.2047 ns | tile +18.9 ps; top +59.5 ps (tiles by their views); flat +59.5 ps, the decision loop +113.0 ps | tile +15.7 ps; top +66.2 ps on `pi_code` (tiles by their views); flat +44.9 ps on the decision loop |
| Hold at FF | met | tile +11.0 ps; top +10.3 ps; flat +9.9 ps, under the 10 ps kept in release 1.0 (open: `flat_hold_ff`) | tile +11.5 ps; top +10.2 ps and flat +10.2 ps, both on an APB write-data input |
| Power, workload at TT | -- | tile 3.47 mW; top with its 16 tiles 61.6 mW | tile 3.42 mW; top with its 16 tiles 61.0 mW |
| Throughput | 1 word per cycle | 1.000 (bench `+test=workload`) | 1.000 (bench `+test=workload`) |
| CDR loop latency | at most 16 cycles | 12 (bench `+test=workload`) | 12 (bench `+test=workload`) |
| Clock insertion and skew over all DSP registers of both levels | 595 ps / 100 ps | SS 432.6 to 499.1 ps, skew 66.5 ps; TT 349.9 to 402.8 ps, skew 52.9 ps; FF 304.4 to 351.9 ps, skew 47.5 ps | SS 424.3 to 501.3 ps, skew 77.0 ps; TT 343.2 to 405.5 ps, skew 62.3 ps; FF 300.6 to 354.9 ps, skew 54.3 ps |
| Clock to each tile pin / inside the tile, SS | 300 ps / 200 ps (plan) | 263.1 to 279.5 ps / 161.0 to 187.1 ps | 257.3 to 279.5 ps / 145.2 to 188.7 ps |
| Tile utilization, spares counted | 58% at the design point, 51.7 to 58.9% allowed | 57.6% (routed) | 56.0% (routed, no spares) |
| Outline | 5:1, channels at most 10 um; die area at most 5,197.5 um2 (tile) and 118,581 um2 (top) | unchanged: 769.9 x 154.0 um (4.998:1), channels 7.96 to 8.01 um; 5,197.5 and 118,581 um2 | 769.9 x 154.0 um (4.998:1), channels 7.96 to 8.01 um; 5,197.5 and 118,581 um2 |
| Cells, spares apart | planned about 21,000 a tile and 15,000 at the top, about 350,000 in all; at most 42,000 a tile and 30,000 at the top | 23,277 a tile, 13,593 at the top, 386,025 in all (routed) | 22,812 a tile, 13,466 at the top, 378,458 in all (routed) |
| Spare cells | a cluster within about 25 um of every cell | tile 14 clusters, 204 cells (29.5 um2), every cell within 13.5 um; top 24 clusters, 344 cells (50.4 um2), within 20.5 um outside the north band | none |
| SLVT share | at most 32% | tile 12.3%, top 4.5%, 12.0% of all 386,025 cells | tile 9.0%, top 4.4%, 8.9% of all 378,458 cells |
| Static IR drop | 0.6% tile, 1.4% top | tile 0.20%, top 0.81% (worse rail of each) | tile 0.16% VDD, 0.14% VSS; top 0.83% VDD, 0.76% VSS |
| DRC, LVS, routing | clean | tile clean, DRC in the 36 of 56 windows that sign-off drew; top LVS clean (metal traced to the cells' pins), routing clean, DRC clean in the 247 of 1,232 windows that sign-off drew | tile clean, DRC in the 36 of 56 windows that sign-off drew; top LVS clean (metal traced to the cells' pins), routing clean, DRC clean in the 247 of 1,232 windows that sign-off drew |
| Timing views against flat timing | at most 5 ps more optimistic, setup and hold, SS, TT and FF | open (`flat_views`, `flat_shift`): missed on 5 of 39 groups a corner: `scan_out` hold +6.1 ps (TT) and +7.7 ps (FF), `dec_symbol` hold +5.8 and +7.4 ps, `scan_in` setup +8.7 ps (FF); every other group within 4.8 ps, the decision loop within 0.7 ps ([runs/views_func.rst](runs/views_func.rst)); the failing groups are tile-pin-to-port paths whose port delays the two sessions counted from different registers, and from one reference every group came within 2.9 ps (runs/views.rst) | the decision loop 28.6 ps more optimistic at SS through the view |
| Mutants | 85% of 30, 70% of 20 | tile 100% and 100%; top 100% and 95% (the same survivor) | tile 100% and 100%; top 100% and 95% (one survivor) |
| Coverage | 90% lines and branches | tile 99.4% lines, 98.1% branches; top 99.7%, 99.3% | tile 99.3% lines, 98.0% branches; top 99.7%, 99.3% |

The candidate's tile carries 465 more cells than release 1.0's: 156 hold
buffers in its ECO stage against 120, and its SLVT share rose from 9.0 to
12.3%. Neither change was traced to its cause. Its
utilization of 57.6% counts the spares (29.5 um2) and stays inside the band.
Spare cells are counted apart from the cell figures. The flat decision loop
reads +113.0 ps against release 1.0's +44.9 ps. Reading the boundary nets'
parasitics joined at the tile pins, as the candidate's flat timing does,
moved every boundary group by under 0.6 ps against reading the two SPEF
files apart, so that change does not explain the gain, and it was not
traced.

The project's own checks cover what `signoff` does not (`make checks` and
`make fourstate`, within make-signoff-3):

| Check | Result |
|---|---|
| Scan flush through the top's 136 chains and the tile's 8, both routed netlists | pass |
| Flat timing across both levels, SS, TT and FF, with the view-against-flat table | FAIL: setup +59.5 ps at SS, hold +9.9 ps at FF; the view more than 5 ps optimistic on 5 groups ([runs/views_func.rst](runs/views_func.rst)) |
| Flat shift timing, SS and FF, with the shift view's table (run afterwards from `a2c8b29`) | FAIL: hold +8.1 ps at FF; the shift view more than 5 ps optimistic on 3 groups ([runs/views_shift.rst](runs/views_shift.rst)) |
| Flat clock insertion and skew, SS, TT and FF (afterwards) | pass (table above) |
| Floorplan rules on both routed levels, outline, channels, SLVT share, cell caps, spare census (afterwards) | pass |
| Hand-off views of both levels: modes, corners, pins, arcs, supply pins | FAIL in the run on `apb_paddr[1:0]`, unread in the RTL; pass from `a2c8b29` (24 files) |
| Four-state Icarus run, no control output unknown after reset | pass |

Per-corner timing of the tile, the top and the flat hierarchy in both modes,
with the decision-loop slack, is in [runs/corner_timing.rst](runs/corner_timing.rst).

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off: only its `SIGNOFF PASS` signs a level off. Beside it: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, GNU make and Python 3 with pytest.

## Use

    make ci                 # the test command: what CI runs
    make signoff            # both levels from RTL to GDS, sign-off of each,
                            #   own checks, hand-off views, timing reports,
                            #   then signoff run --release on both levels
    make tile top           # both levels to GDS and hand-off views
    make place-tile         # one level to a stage: synth, floorplan, place,
    make grt-top            #   cts, grt, route, eco, final, views (-tile, -top)
    make checks             # scan flush, flat timing, clock tree, outline and Vt
    make handoff RUN=name   # the views of both levels, checked, with a manifest
    make corner-reports     # SS, TT and FF timing in both modes, with the decision loop
    make trial-synthesis    # the tile at 4, 8 and 12 transition classes
    make cases              # regenerate tests/cases from the reference model
    make fourstate          # four-state Icarus check of the outputs after reset
    make metal-eco-tile ECO=revision_1   # metal-only ECO on a copy of the routed
    make metal-eco-top ECO=revision_1    #   level (eco/README.rst), results in build/eco
    make spare-pictures     # routed levels with the spare clusters highlighted
    signoff run signoff/cdr_tile.toml
    signoff run signoff/cdr_top.toml    # after the tile's run, which it reads

`make signoff` takes 4 h 52 min up to the top's sign-off (10:18 to 15:10, with the development runs and the trial ECO beside it) at 8 threads (make-signoff-3; 3 h 21 min in
make-signoff-2). It stops with a non-zero exit on any failure and ends with a
summary in `build/signoff_logs/summary.txt`. Once both levels' sign-off runs
have passed and recorded their figures, it applies the release bars (`signoff
run --release`) to both levels side by side. `SIGNOFF_RELEASE=0` leaves that
step out, and the summary says so. The hand-off manifest names the commit
read before the build began.

The routed ECO stage (`flow/common/eco.tcl`) runs between detailed routing
and fill on each level. It repairs hold on extracted parasitics, runs the
router's own rule check on the whole die and sorts every marker by rule and
place into the checker's false markers at the sides of its check tiles and
real ones (`checks/router_markers.py`). The nets of real markers and of the
hold repair are routed again, and the check repeats until no real marker is
left, for at most four rounds. Sign-off's routing check runs the same
checker and leaves out the tile-edge markers. In make-signoff-3 the check found 313 markers on the tile and 112 on the top before the reroute, and 304 and 115 after it, every one of them at a side of the checker's tiles, and none real.

Spare clusters are created after global placement and the scan stitch
(`flow/common/spares.tcl`), named `spare_*`, and counted apart from the
design's cells. The floorplan summary checks their masters against the
don't-use list and the distance from every cell to its nearest cluster. A
metal-only ECO is a folder in `eco/` with a list of connections and the RTL
patch it implements, and `signoff/cdr_tile_eco.toml` and
`signoff/cdr_top_eco.toml` judge its result with `[frozen]` and `equiv`.

Each level's hand-off views land in `build/LEVEL/views`: GDS, abstract LEF,
Liberty for SS, TT and FF in functional and shift mode (one session a mode
and corner, from an SDC without a driving cell, port delays or loads, with
`pg_pin` groups and related supplies), netlist, SPEF and the SDC of both
modes. The routed tile's checks and arcs are tables over input slew. `make
handoff` checks modes, corners, pins, arcs and supply pins of every view and
gathers them in `build/handoff` with a manifest, and the integration notes
([doc/integration.rst](doc/integration.rst)) say which view serves which use.

`build/` holds every generated file. Stages are keyed on the content of their
inputs, so a stage reruns only when something it reads has changed.

## Layout

| Folder | Holds |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, integration notes, release list |
| `rtl/` | SystemVerilog: `tile/`, `top/`, and wrappers and shared sizing in `lib/` |
| `model/` | Python reference model, case generator and its tests |
| `tests/cases/` | generated stimulus and expected outputs (made by `model/gen_cases.py`) |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | implementation flow on OpenROAD-flow-scripts |
| `signoff/` | sign-off configurations and the specification's limits |
| `checks/` | the project's own checks and the CI script |
| `eco/` | metal-only ECOs: connection lists and RTL patches |
| `runs/` | run table, run records and layout pictures |

## Open items and weaknesses

Open in `signoff/pending`, each with its figure:

| Key | Miss |
|---|---|
| `flat_views` | view-against-flat table, five groups 5.8 to 8.7 ps optimistic at TT and FF (make-signoff-3); a reference-register fault of the comparison |
| `flat_shift` | the shift table on three groups at FF, and flat shift hold +8.1 ps at FF |
| `flat_hold_ff` | flat hold at FF +9.9 ps against the 10 ps kept in release 1.0 |
| `corner_reports` | the flat part of the per-corner reports stops for want of the joined SPEF |

These weaknesses are known as well:

- The release 1.1 candidate misses its own bars (`signoff/pending`). The
  view-against-flat tables fail on the groups that run between a tile pin
  and a top port, because the flat and the view sessions count the top's
  port delays from different reference registers; with one reference every
  group came within 2.9 ps. Flat hold at FF is +9.9 ps in functional mode
  and +8.1 ps in shift, under the 10 ps kept in release 1.0.
- `checks/flat_spef.py` leaves the 38 tile outputs that the top does not
  read without parasitics. No timed path passes through them.
- runs/views_shift.rst names its run "unnamed" in its header. It was written
  by `make check-flat-shift` from `a2c8b29` on make-signoff-3's databases,
  called without a run name.
- The release bars (`signoff run --release`) of make-signoff-3 passed on
  the tile (28 checks). The top's were still running at the stop, with 26
  groups passed, so its verdict is not recorded.
- 6,037 drivers in the flat timing have no parasitics at all
  (make-signoff-3). Sign-off's parasitics check, which wants every loaded
  net annotated, passed on both levels, so these are taken to be nets
  without loads, but they were not traced.
- The top's north band above the tiles holds only the port buffers between
  the top's pins and the tile pins (518 cells in make-signoff-3). No spare cluster is placed there, so these buffers lie
  up to 145 um from a cluster, and the spare census lists them apart from its
  25 um reach.
- The scan-chain order at the top was not tried as the fix at the cause for
  the FF hold links. The spares are created after the stitch and leave the
  chains as they were, so release 1.1 keeps the hold buffers of the ECO
  stage.
- The flat part of the per-corner reports (`make corner-reports`) stops,
  because the flat session now wants the joined SPEF files that only
  `checks/flat.sh` writes. The committed corner table is still
  make-signoff-2's.
- The project's per-corner reports hold the clock gates' SE pins at 0 in
  shift, because OpenSTA passes no rising edge through the ASAP7 gate with
  SE at 1. The shift views are written the same way. Sign-off times the
  gates as constrained.
- The surviving mutant (PENABLE stuck at 1 in the APB response state)
  differs from the design only for a setup phase longer than APB3 allows,
  for which the interface document gives no outcome. It stays listed in
  [runs/mutants.rst](runs/mutants.rst).
- The bench's `carry` case shows a word-carry copy held at 0 (the fault and
  the runs are in [runs/mutants.rst](runs/mutants.rst)), but every carry table
  in it is the identity. On its own it would not show a prefix network that
  puts out identity tables, and no such fault was run. The mutant and
  coverage figures in the target table come from make-signoff-3, before the
  case was added.
- The size check of `signoff` reads the limits' `cells` setting as the
  expected count of synthesised cells and allows 1.5 times it (63,000 for
  the tile, 45,000 for the top). The specification caps placed cells at
  42,000 a tile and 30,000 at the top, and the project's floorplan summary
  checks those caps on the routed levels.
- Any change to a script named in the flow's key settings (the scan and
  spare scripts among them) starts every stage of that level again,
  synthesis included, because those settings enter every stage's key.
