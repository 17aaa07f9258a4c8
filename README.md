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

**Status: the tile is signed off; the top misses by one routing marker.**
`signoff run signoff/cdr_tile.toml` gave `SIGNOFF PASS cdr_tile: 27 passed`
(run signoff-tile-3). Both levels are routed to GDS from a clean `make tile
top`. The top's whole run on route-top-7 (signoff-top-4) passed 28 checks,
among them slack in both modes at every corner, clocks, electrical, DRC in
its 247 windows, LVS, IR drop, levels and goals, and failed one: the routing
check found a single Corner_Spacing marker on M4 between two signal nets that
the detailed router had reported clean. It stands in `signoff/pending` with
its figure, so the next run reads OPEN until an ECO reroutes one of the two
nets (see Open items). The project's own checks on both routed levels
(checks-route-top-7) all pass.

The RTL is frozen at commit `d3c647f`, with a tile of 39.366 x 132.03 um and
a die of 769.856 x 154.03 um (5:1). Later RTL changes need a reason from a
report, a review or a failing test.

## Targets and measured figures

| Target | Limit | Measured | Run |
|---|---|---|---|
| DSP clock, setup at SS with 5% OCV | 1.2047 ns | tile +15.7 ps; top +53.5 ps (own registers, tiles by their views) | signoff-tile-3, signoff-top-4 |
| Hold at FF | met | tile +5.1 ps; top +0.6 ps (a scan link between capture flops under tiles 5 and 6) | signoff-tile-3, signoff-top-4 |
| Power, workload at TT | -- | tile 3.42 mW; top with its 16 tiles 60.9 mW | signoff-tile-3, signoff-top-4 |
| Throughput | 1 word per cycle | 1.000 | signoff bench, `+test=workload` |
| CDR loop latency | at most 16 cycles | 12 | signoff bench, `+test=workload` |
| Clock insertion and skew over all DSP registers of both levels | 595 ps / 100 ps | SS 416.3 to 492.9 ps, skew 76.5 ps; TT skew 61.2 ps; FF 291.8 to 346.6 ps, skew 54.8 ps | checks-route-top-7 |
| Clock to each tile pin / inside the tile, SS | 300 ps / 200 ps (plan) | 259.0 to 273.1 ps / 145.6 to 188.5 ps | route-top-7, route-tile-2 |
| Tile utilization | 58% | 55.8% (routed) | signoff-tile-3 |
| Outline | 5:1, channels at most 10 um | 769.9 x 154.0 um (4.998:1), channels 7.96 to 8.01 um | checks-route-top-7 |
| Cells | 42,000 per tile, 30,000 top | 22,692 per tile, 13,437 top, 376,509 in all (routed) | signoff-tile-3, route-top-7 |
| SLVT share | at most 32% | tile 9.1%, top 4.2%, 8.9% of all 376,509 cells | checks-route-top-7 |
| Static IR drop | 0.6% tile, 1.4% top | tile 0.16%; top 0.79% VDD, 0.74% VSS | signoff-tile-3, signoff-top-4 |
| DRC, LVS | clean | tile clean; top LVS clean, DRC clean in 247 of 1,232 windows; routing check 1 Corner_Spacing marker on M4 | signoff-tile-3, signoff-top-4 |
| Mutants | 85% of 30, 70% of 20 | 100%, 95% (one survivor) | signoff-top-4 |
| Coverage | 90% lines and branches | top 99.7% / 99.3%, tile 99.3% / 98.0% | signoff-top-4, signoff-tile-3 |

The project's own checks cover what `signoff` does not. Run
checks-route-top-7 (`make checks` on both routed levels with their SPEF):

| Check | Result |
|---|---|
| Scan flush through all 144 chains, both routed netlists | pass |
| Flat timing across both levels, SS and FF | pass: setup +22.5 ps at SS (decision loop, east copy to west copy), hold +0.1 ps at FF (the same scan link as sign-off's) |
| Flat clock insertion and skew, SS, TT and FF | pass (table above) |
| Floorplan rules on the routed top, outline, channels, SLVT share | pass |
| Four-state Icarus run, no control output unknown after reset | pass (CI, each landing) |

Run names refer to the table in [runs/runs.rst](runs/runs.rst); the tile's
runs are recorded in [runs/signoff_tile.rst](runs/signoff_tile.rst) and the
top's in [runs/top_routed.rst](runs/top_routed.rst).

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off: only its `SIGNOFF PASS` signs a level off. Beside it: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, GNU make and Python 3 with pytest.

## Use

    make ci                 # the test command: what CI runs
    make tile top           # both levels to GDS and hand-off views
    make place-tile         # one level to a stage: synth, floorplan, place,
    make grt-top            #   cts, grt, route, final, views (-tile, -top)
    make checks             # scan flush, flat timing, clock tree, outline and Vt
    make trial-synthesis    # the tile at 4, 8 and 12 transition classes
    make cases              # regenerate tests/cases from the reference model
    make fourstate          # four-state Icarus check of the outputs after reset
    signoff run signoff/cdr_tile.toml
    signoff run signoff/cdr_top.toml    # after the tile's run, which it reads

Each level's hand-off views land in `build/LEVEL/views`: GDS, abstract LEF,
Liberty for SS, TT and FF (one session a corner, from an SDC without a
driving cell), netlist, SPEF and the SDC of both modes.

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

## Open items

`signoff/pending` lists every miss with its figure. In short:

- Top routing: one Corner_Spacing marker on M4 between `net3872` and
  `net6686` at (557.5, 14.8) um (signoff-top-4), where detailed routing
  reported no violation. It needs an ECO that reroutes one of the two nets
  on the routed database, run as a stage of its own, and then a whole run.
- Weakness: hold at FF is met by 0.6 ps in sign-off and 0.1 ps in flat
  timing, on scan links between capture flops under neighbouring tiles,
  whose branches of the clock tree come out up to 11 ps apart after
  extraction while repair saw them on estimated parasitics. A hold ECO on the
  routed database would give it margin.
- Weakness: `make check-floorplan-routed` writes its log to the same file
  as the placed top's floorplan check (`build/cdr_top/logs/3_9_check_floorplan.log`),
  so the placed check's log is lost once it runs.
- The surviving mutant listed in [runs/mutants.rst](runs/mutants.rst).
