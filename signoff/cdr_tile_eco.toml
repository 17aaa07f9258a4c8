# Metal-only ECO of the routed tile (make metal-eco-tile ECO=...), judged
# against the tile that make builds from the frozen design
include = "signoff/cdr_tile.limits.toml"
design = "designs/cdr_tile.json"
patience = 2

# The flow's build folder and the ECO's name (-D build=... -D eco=...)
[vars]
build = "build"
eco = "revision_1"

# The ECO's layout, and the synthesis of the RTL with the ECO's patch
[files]
synth = "$build/eco/$eco/cdr_tile/synth/results/1_2_yosys.v"
odb = "$build/eco/$eco/cdr_tile/results/6_final.odb"
gds = "$build/eco/$eco/cdr_tile/results/6_final.gds"

# Metal only
# Cells, places, pins and the clock tree stay as in the routed tile, and so does
# every shape on every layer, except the wiring of the nets that the ECO
# connects. These are named under except, here revision_1's, and are routed on
# M2 to M5.
[frozen]
start = "$build/cdr_tile/results/6_final.odb"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6"]
except = ["regs.metal_revision.value[0]"]
reason = "revision_1 moves the net of revision register bit 0 from its TIELO to the TIEHI spare_revision_high_0 beside it, and the net is routed again"

[[mode]]
name = "func"
sdc = ["constraints/cdr_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdr_tile_shift.sdc"]

# Port budgets
# The constraints derive each one from the top's floorplan. Only the decisions
# and the chains, which meet the top's own pins, change with the mode.
[[timing.port]]
name = ["adc_sample*", "carry_table*", "reg_select", "reg_write", "reg_index*", "reg_wdata*"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["adc_valid", "tile_reset"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "word_carry*"
input_ns = [0.0, 0.35]

[[timing.port]]
name = "carry_out*"
output_ns = [0.0, 0.3387]

[[timing.port]]
name = ["spec_map*", "vote_sum*", "reg_rdata*"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["dec_symbol*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.62]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = ["dec_symbol*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.08]
output_ns = [0.0, 4.08]

# Drive and load of every port, as the specification gives them for the top
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after floorplan and stitches the chains after global placement, so only the layout has them"
