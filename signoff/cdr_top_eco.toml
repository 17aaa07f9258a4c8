# Metal-only ECO of the routed top (make metal-eco-top ECO=...), judged
# against the top that make builds from the frozen design
include = "signoff/cdr_top.limits.toml"
design = "designs/cdr_top.json"
patience = 3

# The flow's build folder and the ECO's name (-D build=... -D eco=...). The
# tile's GDS is the same ECO's. For an ECO that leaves the tile alone, give
# -D tile_gds='$build/cdr_tile/results/6_final.gds'.
[vars]
build = "build"
eco = "revision_1"
tile_gds = "$build/eco/$eco/cdr_tile/results/6_final.gds"

# The ECO's layout, and the synthesis of the RTL with the ECO's patch
[files]
synth = "$build/eco/$eco/cdr_top/synth/results/1_2_yosys.v"
odb = "$build/eco/$eco/cdr_top/results/6_final.odb"
gds = "$build/eco/$eco/cdr_top/results/6_final.gds"

# Metal only
# Cells, places, pins and the clock tree stay as in the routed top, and so does
# every shape on every layer, the clock trunk on M6 and M7 included, except the
# wiring of the nets that the ECO connects. These are named under except, here
# revision_1's, and are routed on M2 to M5.
[frozen]
start = "$build/cdr_top/results/6_final.odb"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["u_reg_bridge.revision[0]"]
reason = "revision_1 moves the net of revision bit 0 (config bit 16) from its TIELO to the TIEHI spare_revision_high_0 beside it, and the net is routed again"

[[mode]]
name = "func"
sdc = ["constraints/cdr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdr_top_shift.sdc"]

# Port budgets
# The functional budgets are the specification's. The chains have none of their
# own. Chain 7 holds the apb_pclk registers and takes the APB budgets, and the
# others take those of the samples and the decisions. In shift every port gets
# 40% of the 10 ns period, in and out.
[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.48]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.54]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drive and load of every port, from the specification's timing targets
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The phase-code register is clocked at the early end of the DSP registers' skew
# window, because the pi_code budget counts from the clock pin at the corner
# and not from the mean arrival (the specification's timing targets).
[[timing.offset]]
name = ["u_loop_filter.phase*"]
reason = "the phase accumulator's top byte drives pi_code, whose budget counts from the clock pin, so its tap is clocked 42 ps ahead of the mean arrival at SS, inside the 100 ps window of the DSP registers"

# The APB side takes 32-bit, word-aligned accesses and decodes PADDR[15:2]
# (interface document, register map), so the two low address bits are unread.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB accesses are 32-bit and word aligned; the register map decodes PADDR[15:2] and the two low address bits carry no information"

# Register crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request"]
reason = "the APB side's level request, taken into dsp_clk by the two-flop u_reg_bridge.u_sync_request"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.acknowledge"]
reason = "the DSP side's level acknowledge, taken into apb_pclk by the two-flop u_apb_regs.u_sync_acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.dsp_reset"]
reason = "the DSP reset as a level, taken into apb_pclk by the two-flop u_apb_regs.u_sync_dsp_reset_level so that the APB side can answer with PSLVERR"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.held_*"]
reason = "the held access (direction, space, tile, index, write data) is stable while the request is high and is read only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.read_data", "u_reg_bridge.status_error"]
reason = "the held read data and status change only with the acknowledge or a DSP reset, and the APB side reads them only after the synchronized acknowledge, the status once"

# Reset pins
# In shift test_mode bypasses the synchronizers, and the mode is not searched.
[[crossing]]
scheme = "reset"
from = ["dsp_rst_n"]
modes = ["func"]
reason = "asynchronous DSP reset pin, taken into dsp_clk by the two-flop u_reset.u_sync_dsp_reset"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
modes = ["func"]
reason = "asynchronous APB reset pin, taken into apb_pclk by the two-flop u_reset.u_sync_apb_reset"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after floorplan and stitches the top's chains after global placement, so only the layout has them"

# Hardened tile, by the views of the routed tile that the top was built with.
# Its GDS is the one that make metal-eco-top merges into the top.
[[macro]]
name = "cdr_tile"
lef = "$build/cdr_tile/views/cdr_tile.lef"
gds = "$tile_gds"
lib = { slow = "$build/cdr_tile/views/cdr_tile_SS.lib", typical = "$build/cdr_tile/views/cdr_tile_TT.lib", fast = "$build/cdr_tile/views/cdr_tile_FF.lib" }

# Supply bumps
# The chip's bumps are 16 um pads, and each rail's bumps lie 50 um apart in both
# directions, on every other M9 strap of the top's grid (25 um pitch per rail).
# VDD bumps sit on the straps at x = 9.2 + 50k um and VSS bumps on those at
# x = 31.0 + 50k um, in rows at y = 26, 76 and 126 um. Each feeds its strap at
# three points under its pad. The columns follow the outline of the planned tile.
[power]
sources.VDD = [
  ["M9", 9.2, 20], ["M9", 9.2, 26], ["M9", 9.2, 32], ["M9", 9.2, 70], ["M9", 9.2, 76], ["M9", 9.2, 82], ["M9", 9.2, 120], ["M9", 9.2, 126], ["M9", 9.2, 132],
  ["M9", 59.2, 20], ["M9", 59.2, 26], ["M9", 59.2, 32], ["M9", 59.2, 70], ["M9", 59.2, 76], ["M9", 59.2, 82], ["M9", 59.2, 120], ["M9", 59.2, 126], ["M9", 59.2, 132],
  ["M9", 109.2, 20], ["M9", 109.2, 26], ["M9", 109.2, 32], ["M9", 109.2, 70], ["M9", 109.2, 76], ["M9", 109.2, 82], ["M9", 109.2, 120], ["M9", 109.2, 126], ["M9", 109.2, 132],
  ["M9", 159.2, 20], ["M9", 159.2, 26], ["M9", 159.2, 32], ["M9", 159.2, 70], ["M9", 159.2, 76], ["M9", 159.2, 82], ["M9", 159.2, 120], ["M9", 159.2, 126], ["M9", 159.2, 132],
  ["M9", 209.2, 20], ["M9", 209.2, 26], ["M9", 209.2, 32], ["M9", 209.2, 70], ["M9", 209.2, 76], ["M9", 209.2, 82], ["M9", 209.2, 120], ["M9", 209.2, 126], ["M9", 209.2, 132],
  ["M9", 259.2, 20], ["M9", 259.2, 26], ["M9", 259.2, 32], ["M9", 259.2, 70], ["M9", 259.2, 76], ["M9", 259.2, 82], ["M9", 259.2, 120], ["M9", 259.2, 126], ["M9", 259.2, 132],
  ["M9", 309.2, 20], ["M9", 309.2, 26], ["M9", 309.2, 32], ["M9", 309.2, 70], ["M9", 309.2, 76], ["M9", 309.2, 82], ["M9", 309.2, 120], ["M9", 309.2, 126], ["M9", 309.2, 132],
  ["M9", 359.2, 20], ["M9", 359.2, 26], ["M9", 359.2, 32], ["M9", 359.2, 70], ["M9", 359.2, 76], ["M9", 359.2, 82], ["M9", 359.2, 120], ["M9", 359.2, 126], ["M9", 359.2, 132],
  ["M9", 409.2, 20], ["M9", 409.2, 26], ["M9", 409.2, 32], ["M9", 409.2, 70], ["M9", 409.2, 76], ["M9", 409.2, 82], ["M9", 409.2, 120], ["M9", 409.2, 126], ["M9", 409.2, 132],
  ["M9", 459.2, 20], ["M9", 459.2, 26], ["M9", 459.2, 32], ["M9", 459.2, 70], ["M9", 459.2, 76], ["M9", 459.2, 82], ["M9", 459.2, 120], ["M9", 459.2, 126], ["M9", 459.2, 132],
  ["M9", 509.2, 20], ["M9", 509.2, 26], ["M9", 509.2, 32], ["M9", 509.2, 70], ["M9", 509.2, 76], ["M9", 509.2, 82], ["M9", 509.2, 120], ["M9", 509.2, 126], ["M9", 509.2, 132],
  ["M9", 559.2, 20], ["M9", 559.2, 26], ["M9", 559.2, 32], ["M9", 559.2, 70], ["M9", 559.2, 76], ["M9", 559.2, 82], ["M9", 559.2, 120], ["M9", 559.2, 126], ["M9", 559.2, 132],
  ["M9", 609.2, 20], ["M9", 609.2, 26], ["M9", 609.2, 32], ["M9", 609.2, 70], ["M9", 609.2, 76], ["M9", 609.2, 82], ["M9", 609.2, 120], ["M9", 609.2, 126], ["M9", 609.2, 132],
  ["M9", 659.2, 20], ["M9", 659.2, 26], ["M9", 659.2, 32], ["M9", 659.2, 70], ["M9", 659.2, 76], ["M9", 659.2, 82], ["M9", 659.2, 120], ["M9", 659.2, 126], ["M9", 659.2, 132],
  ["M9", 709.2, 20], ["M9", 709.2, 26], ["M9", 709.2, 32], ["M9", 709.2, 70], ["M9", 709.2, 76], ["M9", 709.2, 82], ["M9", 709.2, 120], ["M9", 709.2, 126], ["M9", 709.2, 132],
  ["M9", 759.2, 20], ["M9", 759.2, 26], ["M9", 759.2, 32], ["M9", 759.2, 70], ["M9", 759.2, 76], ["M9", 759.2, 82], ["M9", 759.2, 120], ["M9", 759.2, 126], ["M9", 759.2, 132],
]
sources.VSS = [
  ["M9", 31.0, 20], ["M9", 31.0, 26], ["M9", 31.0, 32], ["M9", 31.0, 70], ["M9", 31.0, 76], ["M9", 31.0, 82], ["M9", 31.0, 120], ["M9", 31.0, 126], ["M9", 31.0, 132],
  ["M9", 81.0, 20], ["M9", 81.0, 26], ["M9", 81.0, 32], ["M9", 81.0, 70], ["M9", 81.0, 76], ["M9", 81.0, 82], ["M9", 81.0, 120], ["M9", 81.0, 126], ["M9", 81.0, 132],
  ["M9", 131.0, 20], ["M9", 131.0, 26], ["M9", 131.0, 32], ["M9", 131.0, 70], ["M9", 131.0, 76], ["M9", 131.0, 82], ["M9", 131.0, 120], ["M9", 131.0, 126], ["M9", 131.0, 132],
  ["M9", 181.0, 20], ["M9", 181.0, 26], ["M9", 181.0, 32], ["M9", 181.0, 70], ["M9", 181.0, 76], ["M9", 181.0, 82], ["M9", 181.0, 120], ["M9", 181.0, 126], ["M9", 181.0, 132],
  ["M9", 231.0, 20], ["M9", 231.0, 26], ["M9", 231.0, 32], ["M9", 231.0, 70], ["M9", 231.0, 76], ["M9", 231.0, 82], ["M9", 231.0, 120], ["M9", 231.0, 126], ["M9", 231.0, 132],
  ["M9", 281.0, 20], ["M9", 281.0, 26], ["M9", 281.0, 32], ["M9", 281.0, 70], ["M9", 281.0, 76], ["M9", 281.0, 82], ["M9", 281.0, 120], ["M9", 281.0, 126], ["M9", 281.0, 132],
  ["M9", 331.0, 20], ["M9", 331.0, 26], ["M9", 331.0, 32], ["M9", 331.0, 70], ["M9", 331.0, 76], ["M9", 331.0, 82], ["M9", 331.0, 120], ["M9", 331.0, 126], ["M9", 331.0, 132],
  ["M9", 381.0, 20], ["M9", 381.0, 26], ["M9", 381.0, 32], ["M9", 381.0, 70], ["M9", 381.0, 76], ["M9", 381.0, 82], ["M9", 381.0, 120], ["M9", 381.0, 126], ["M9", 381.0, 132],
  ["M9", 431.0, 20], ["M9", 431.0, 26], ["M9", 431.0, 32], ["M9", 431.0, 70], ["M9", 431.0, 76], ["M9", 431.0, 82], ["M9", 431.0, 120], ["M9", 431.0, 126], ["M9", 431.0, 132],
  ["M9", 481.0, 20], ["M9", 481.0, 26], ["M9", 481.0, 32], ["M9", 481.0, 70], ["M9", 481.0, 76], ["M9", 481.0, 82], ["M9", 481.0, 120], ["M9", 481.0, 126], ["M9", 481.0, 132],
  ["M9", 531.0, 20], ["M9", 531.0, 26], ["M9", 531.0, 32], ["M9", 531.0, 70], ["M9", 531.0, 76], ["M9", 531.0, 82], ["M9", 531.0, 120], ["M9", 531.0, 126], ["M9", 531.0, 132],
  ["M9", 581.0, 20], ["M9", 581.0, 26], ["M9", 581.0, 32], ["M9", 581.0, 70], ["M9", 581.0, 76], ["M9", 581.0, 82], ["M9", 581.0, 120], ["M9", 581.0, 126], ["M9", 581.0, 132],
  ["M9", 631.0, 20], ["M9", 631.0, 26], ["M9", 631.0, 32], ["M9", 631.0, 70], ["M9", 631.0, 76], ["M9", 631.0, 82], ["M9", 631.0, 120], ["M9", 631.0, 126], ["M9", 631.0, 132],
  ["M9", 681.0, 20], ["M9", 681.0, 26], ["M9", 681.0, 32], ["M9", 681.0, 70], ["M9", 681.0, 76], ["M9", 681.0, 82], ["M9", 681.0, 120], ["M9", 681.0, 126], ["M9", 681.0, 132],
  ["M9", 731.0, 20], ["M9", 731.0, 26], ["M9", 731.0, 32], ["M9", 731.0, 70], ["M9", 731.0, 76], ["M9", 731.0, 82], ["M9", 731.0, 120], ["M9", 731.0, 126], ["M9", 731.0, 132],
]
