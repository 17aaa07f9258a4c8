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

**Status: the tile is signed off; the top is not.** `signoff run
signoff/cdr_tile.toml` gave `SIGNOFF PASS cdr_tile: 27 passed` (run
signoff-tile-3). Both levels are routed to GDS from a clean `make tile top`.
The top's whole run (signoff-top-1) fails on hold by 5.4 ps at FF on three
scan links, on slew at 14 long nets, on clock-pin slew at TT at five APB
registers and on 16 DRC markers where the double-width clock wire jogs; each
stands in `signoff/pending` with its figure (see Open items). Its two other
failures, two unread APB address bits and the phase code's output hold in
shift, are fixed in the configuration and constraints and passed a run of
those checks alone (signoff-top-1b). A trial of the flow's next fixes from the
same placement (route-top-5, see its record) met hold (+7.2 ps at FF),
slew, DRC and the flat clock skew at SS (91.3 ps); the whole run of a top
rebuilt with them is the next step.

The RTL is frozen at commit `d3c647f`, with a tile of 39.366 x 132.03 um and
a die of 769.856 x 154.03 um (5:1). Later RTL changes need a reason from a
report, a review or a failing test.

## Targets and measured figures

| Target | Limit | Measured | Run |
|---|---|---|---|
| DSP clock, setup at SS with 5% OCV | 1.2047 ns | tile +15.7 ps; top +35.5 ps (own registers, tiles by their views) | signoff-tile-3, route-top-4 |
| Hold at FF | met | tile +5.1 ps; top -5.4 ps on 3 scan links | signoff-tile-3, signoff-top-1 |
| Power, workload at TT | -- | tile 3.42 mW; top with its 16 tiles 60.9 mW | signoff-tile-3, signoff-top-1 |
| Throughput | 1 word per cycle | 1.000 | signoff bench, `+test=workload` |
| CDR loop latency | at most 16 cycles | 12 | signoff bench, `+test=workload` |
| Clock insertion and skew over all DSP registers of both levels | 595 ps / 100 ps | SS 460.0 to 561.7 ps, skew 101.7 ps (1.7 ps over); FF 335.9 to 409.5 ps, skew 73.6 ps | checks-final |
| Clock to each tile pin / inside the tile, SS | 300 ps / 200 ps (plan) | 323 to 341 ps / 145.6 to 188.5 ps | route-top-4, route-tile-2 |
| Tile utilization | 58% | 55.8% (routed) | signoff-tile-3 |
| Outline | 5:1, channels at most 10 um | 769.9 x 154.0 um (4.998:1), channels 7.96 to 8.01 um | checks-final |
| Cells | 42,000 per tile, 30,000 top | 22,692 per tile, 11,927 top, 374,999 in all (routed) | signoff-tile-3, route-top-4 |
| SLVT share | at most 32% | tile 9.1%, top 4.6%, 8.9% of all 374,999 cells | checks-final |
| Static IR drop | 0.6% tile, 1.4% top | tile 0.16%; top 0.91% VDD, 0.78% VSS | signoff-tile-3, signoff-top-1 |
| DRC, LVS | clean | tile clean; top LVS clean, DRC 16 markers (M6.W.3, M7.W.3) in 247 of 1,232 windows | signoff-tile-3, signoff-top-1 |
| Mutants | 85% of 30, 70% of 20 | 100%, 95% (one survivor) | signoff-top-1 |
| Coverage | 90% lines and branches | top 99.7% / 99.3%, tile 99.3% / 98.0% | signoff-top-1, signoff-tile-3 |

The project's own checks cover what `signoff` does not. Run checks-final
(`make checks` on both routed levels with their SPEF):

| Check | Result |
|---|---|
| Scan flush through all 144 chains, both routed netlists | pass |
| Flat timing across both levels, SS and FF | setup +35.6 ps at SS passes; hold -5.9 ps at FF on 3 scan links fails |
| Flat clock insertion and skew, SS, TT and FF | fails at SS by 1.7 ps of skew (table above) |
| Outline, channels, SLVT share per level and overall | pass |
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

- Top hold at FF: -5.4 ps on three scan links between capture flops under
  tiles 7 and 8, which the two halves of the clock tree reach 15 to 18 ps
  apart after extraction. Needs a hold ECO on the routed top.
- Top slew: 14 long nets over 320 ps at SS (worst 455 ps), among them carry-table bits
  driven from the middle of the strip to tiles 13 and 14. Needs repeaters
  (a maximum wire length for repair, then an ECO or a new route).
- Top clock-pin slew at TT: 69 ps against 60 at five APB registers.
- Top DRC: 16 markers of M6.W.3 and M7.W.3. The double-width clock wire is
  an even multiple of the minimum width, which the deck forbids where the
  wire jogs across the layer's preferred direction. The flow now draws it at
  three times the minimum, which left none in the trial route-top-5.
- The trial route-top-5 met hold, slew, DRC and the flat skew; the top's next
  whole run, on a build made with those changes, decides the rows above.
- The top's tree reaches the tile pins at 323 to 341 ps at SS, over the
  plan's 300 ps split; the tile's own 188.5 ps keeps the total inside 595 ps.
- The floorplan check reads the placed top only, so the delay cells that the
  clock-tree stage puts ahead of the tiles' `scan_in` pins in the north
  margin are not judged by its rule for that margin.
- `build/cdr_top` holds route-top-4, made before the last flow change; the
  next `make top` rebuilds it from the clock tree.
- The surviving mutant listed in [runs/mutants.rst](runs/mutants.rst).
