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

**Status: release 1.0, signed off.** Release 1.0 is commit `d956b03` (tag
`v1.0`). One `make signoff` from a clean checkout of it, with an empty build
folder and 8 threads (run make-signoff-2, 3 h 21 min), rebuilt both levels from
RTL to GDS with the routed ECO, signed off each, ran the project's own
checks, collected and checked the hand-off views, wrote the per-corner timing
reports and then applied sign-off's release bars to both levels:

    SIGNOFF PASS cdr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cdr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    release: SIGNOFF PASS cdr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    release: SIGNOFF PASS cdr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    MAKE SIGNOFF PASS

Nothing is open in `signoff/pending`. Every figure below comes from
make-signoff-2 at `d956b03`. Its netlists and every figure equal those of
make-signoff-1, which built commit `0aa9d02`. The two commits differ only in
documents, run records, the per-corner report scripts and the scripts of
`make signoff` and `make handoff`. Commits after `d956b03` change documents and run
records, and add the cell caps to the project's floorplan summary, which was
then run on make-signoff-2's databases and passed. Run names refer to the
table in [runs/runs.rst](runs/runs.rst), which gives each run's commit, and
the closure and release are recorded in [runs/closure.rst](runs/closure.rst).

To rebuild the release, check out `d956b03` (or `v1.0`) clean, with an empty
`build/` and the tools below, and run `make signoff NUM_CORES=8
RUN=name`. At 8 threads the flow repeats exactly, so the same figures come
back. The hand-off views then lie in `build/handoff`, and the per-corner
reports in `build/reports/timing`.

The RTL is frozen at commit `d3c647f`, with a tile of 39.366 x 132.03 um and
a die of 769.856 x 154.03 um (5:1). Later RTL changes need a reason from a
report, a review or a failing test.

## Targets and measured figures

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| DSP clock, setup at SS with 5% OCV | 1.2047 ns | tile +15.7 ps; top +66.2 ps on `pi_code` (tiles by their views); flat +44.9 ps on the decision loop | make-signoff-2 (d956b03) |
| Hold at FF | met | tile +11.5 ps; top +10.2 ps and flat +10.2 ps, both on an APB write-data input | make-signoff-2 (d956b03) |
| Power, workload at TT | -- | tile 3.42 mW; top with its 16 tiles 61.0 mW | make-signoff-2 (d956b03) |
| Throughput | 1 word per cycle | 1.000 | make-signoff-2 (d956b03), bench `+test=workload` |
| CDR loop latency | at most 16 cycles | 12 | make-signoff-2 (d956b03), bench `+test=workload` |
| Clock insertion and skew over all DSP registers of both levels | 595 ps / 100 ps | SS 424.3 to 501.3 ps, skew 77.0 ps; TT 343.2 to 405.5 ps, skew 62.3 ps; FF 300.6 to 354.9 ps, skew 54.3 ps | make-signoff-2 (d956b03) |
| Clock to each tile pin / inside the tile, SS | 300 ps / 200 ps (plan) | 257.3 to 279.5 ps / 145.2 to 188.7 ps | make-signoff-2 (d956b03) |
| Tile utilization | 58% at the design point, 51.7 to 58.9% allowed | 56.0% (routed) | make-signoff-2 (d956b03) |
| Outline | 5:1, channels at most 10 um; die area at most 5,197.5 um2 (tile) and 118,581 um2 (top) | 769.9 x 154.0 um (4.998:1), channels 7.96 to 8.01 um; 5,197.5 and 118,581 um2 | make-signoff-2 (d956b03) |
| Cells | planned about 21,000 a tile and 15,000 at the top, about 350,000 in all; at most 42,000 a tile and 30,000 at the top | 22,812 a tile, 13,466 at the top, 378,458 in all (routed) | make-signoff-2 (d956b03) |
| SLVT share | at most 32% | tile 9.0%, top 4.4%, 8.9% of all 378,458 cells | make-signoff-2 (d956b03) |
| Static IR drop | 0.6% tile, 1.4% top | tile 0.16% VDD, 0.14% VSS; top 0.83% VDD, 0.76% VSS | make-signoff-2 (d956b03) |
| DRC, LVS, routing | clean | tile clean, DRC in the 36 of 56 windows that sign-off drew; top LVS clean (metal traced to the cells' pins), routing clean, DRC clean in the 247 of 1,232 windows that sign-off drew | make-signoff-2 (d956b03) |
| Mutants | 85% of 30, 70% of 20 | tile 100% and 100%; top 100% and 95% (one survivor) | make-signoff-2 (d956b03) |
| Coverage | 90% lines and branches | tile 99.3% lines, 98.0% branches; top 99.7%, 99.3% | make-signoff-2 (d956b03) |

The tile's routed utilization sits under the 58% of the design point, because
placement removes the 1,731 buffers that synthesis inserted (2.5 points) and
the clock tree, repair and the ECO's hold buffers added less than the 8% that
the outline allowed. The planned cell counts are the plan's estimates, and the
ceilings are the specification's limits.

The project's own checks cover what `signoff` does not (`make checks` and
`make fourstate`, within make-signoff-2):

| Check | Result |
|---|---|
| Scan flush through the top's 136 chains and the tile's 8, both routed netlists | pass |
| Flat timing across both levels, SS and FF | pass: setup +44.9 ps at SS (decision loop, east copy through tile 15 to the west copy), hold +10.2 ps at FF |
| Flat clock insertion and skew, SS, TT and FF | pass (table above) |
| Floorplan rules on both routed levels, outline, channels, SLVT share | pass |
| Cell caps on both routed levels (floorplan summary, run on make-signoff-2's databases from a later commit) | pass: 22,812 a tile, 13,466 at the top |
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
    signoff run signoff/cdr_tile.toml
    signoff run signoff/cdr_top.toml    # after the tile's run, which it reads

`make signoff` takes about three and a half hours at 8 threads (3 h 21 min
in make-signoff-2; 2 h 51 min in make-signoff-1, which had no release step).
It stops with a non-zero exit on any failure and ends with a summary in
`build/signoff_logs/summary.txt`. Once both levels' sign-off runs have
passed and recorded their figures, it applies the release bars (`signoff run
--release`) to both levels side by side. `SIGNOFF_RELEASE=0` leaves that step
out, and the summary says so. The hand-off manifest names the commit read
before the build began. The ECO stage (`flow/common/eco.tcl`) runs between
detailed routing and fill on each level. It repairs hold on
extracted parasitics and reroutes the nets of every conflict that the
router's own rule check finds on the routed database.

Each level's hand-off views land in `build/LEVEL/views`: GDS, abstract LEF,
Liberty for SS, TT and FF (one session a corner, from an SDC without a
driving cell), netlist, SPEF and the SDC of both modes. `make handoff`
gathers them in `build/handoff` with a manifest, and the integration notes
([doc/integration.rst](doc/integration.rst)) say which view serves which use.

`build/` holds every generated file. Stages are keyed on the content of their
inputs, so a stage reruns only when something it reads has changed.

## Layout

| Folder | Holds |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review |
| `rtl/` | SystemVerilog: `tile/`, `top/`, and wrappers and shared sizing in `lib/` |
| `model/` | Python reference model, case generator and its tests |
| `tests/cases/` | generated stimulus and expected outputs (made by `model/gen_cases.py`) |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | implementation flow on OpenROAD-flow-scripts |
| `signoff/` | sign-off configurations and the specification's limits |
| `checks/` | the project's own checks and the CI script |
| `runs/` | run table, run records and layout pictures |

## Open items and weaknesses

Nothing is open in `signoff/pending`. These weaknesses are known:

- The router's own rule check (`drt::check_drc`) still reports markers on
  the routed databases that sign-off does not judge: 286 on the tile and 98 on the top, 6 and 4 of them between two nets (make-signoff-2). The ECO
  reroutes the nets of every marker between two nets once; it does not
  repeat until none is left.
- The tile's Liberty view reads the decision loop 28.6 ps more optimistic at
  SS than flat timing of both netlists (+73.5 ps against +44.9 ps to the west
  copy, make-signoff-2). The top's sign-off times the tiles by that view, so
  flat timing is the figure to trust for the loop.
- The Liberty views carry functional mode only and have no `pg_pin`.
- The project's per-corner reports hold the clock gates' SE pins at 0 in
  shift, because OpenSTA passes no rising edge through the ASAP7 gate with
  SE at 1. Sign-off times the gates as constrained.
- The surviving mutant (PENABLE stuck at 1 in the APB response state)
  differs from the design only for a setup phase longer than APB3 allows,
  for which the interface document gives no outcome. It stays listed in
  [runs/mutants.rst](runs/mutants.rst).
- The size check of `signoff` reads the limits' `cells` setting as the
  expected count of synthesised cells and allows 1.5 times it (63,000 for
  the tile, 45,000 for the top). The specification caps placed cells at
  42,000 a tile and 30,000 at the top, and the project's floorplan summary
  checks those caps on the routed levels (22,812 and 13,466).
