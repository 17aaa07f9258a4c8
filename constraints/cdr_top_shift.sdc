# cdr_top, scan shift at 100 MHz

# Clocks
# The tester shifts both domains at 100 MHz from one timing set, so their edges
# coincide. Chains never mix the two domains.
create_clock -name dsp_clk -period 10000 [get_ports dsp_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 36 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Shift holds scan_en high for the scan flops and the clock gates, and the
# tester holds test_mode high so that the reset pins bypass their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drive, load and on-chip variation
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Reference for port budgets
source /opt/signoff/sdc.tcl
set dsp_mean [at_mean_arrival dsp_clk]
set apb_mean [at_mean_arrival apb_pclk]

# Scan chains
# The flow gives the smaller clock domain the last of the top's chains, so
# chain 7 holds the apb_pclk registers.
set apb_chain_in [get_ports {scan_in[7]}]
set apb_chain_out [get_ports {scan_out[7]}]
set dsp_chain_in [lsearch -all -inline -not -exact [get_ports {scan_in[*]}] $apb_chain_in]
set dsp_chain_out [lsearch -all -inline -not -exact [get_ports {scan_out[*]}] $apb_chain_out]
set_input_delay {*}$dsp_mean -max 4000 $dsp_chain_in
set_input_delay {*}$dsp_mean -min 0 $dsp_chain_in
set_output_delay {*}$dsp_mean -max 4000 $dsp_chain_out
set_output_delay {*}$dsp_mean -min 0 $dsp_chain_out
set_input_delay {*}$apb_mean -max 4000 $apb_chain_in
set_input_delay {*}$apb_mean -min 0 $apb_chain_in
set_output_delay {*}$apb_mean -max 4000 $apb_chain_out
set_output_delay {*}$apb_mean -min 0 $apb_chain_out

# Functional ports
# The timer still times the D pins that scan_en deselects, so every other port
# keeps 40% of the shift period too.
set dsp_inputs [get_ports {adc_sample[*] adc_valid}]
set dsp_outputs [get_ports {dec_symbol[*] dec_valid}]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$dsp_mean -max 4000 $dsp_inputs
set_input_delay {*}$dsp_mean -min 0 $dsp_inputs
set_output_delay {*}$dsp_mean -max 4000 $dsp_outputs
set_output_delay {*}$dsp_mean -min 0 $dsp_outputs
set_input_delay {*}$apb_mean -max 4000 $apb_inputs
set_input_delay {*}$apb_mean -min 0 $apb_inputs
set_output_delay {*}$apb_mean -max 4000 $apb_outputs
set_output_delay {*}$apb_mean -min 0 $apb_outputs

# The phase code has no shift budget of its own in the specification, so it
# counts from the mean arrival like every other port here, although its
# register is clocked ahead of the mean for the functional budget from the pin.
set_output_delay {*}$dsp_mean -max 4000 [get_ports {pi_code[*]}]
set_output_delay {*}$dsp_mean -min 0 [get_ports {pi_code[*]}]

# Reset pins
# Both resets are asynchronous at the pins. With test_mode high they reach the
# reset pipelines directly. The bounds are those of functional mode, with the
# hold check cut.
set_input_delay 0 -clock dsp_clk [get_ports dsp_rst_n]
set_input_delay 0 -clock apb_pclk [get_ports apb_presetn]
set_max_delay 1204.7 -ignore_clock_latency -from [get_ports dsp_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports {dsp_rst_n apb_presetn}]

# Register crossing
# The crossing paths are functional only, and the two clock trees are not
# balanced against each other, so they keep the asynchronous bounds of
# functional mode: the request and held access into dsp_clk, the acknowledge,
# DSP reset level, held read data and status into apb_pclk.
set_max_delay 1204.7 -ignore_clock_latency -from [get_cells {u_apb_regs.request* u_apb_regs.held_*}] -to [get_cells {u_reg_bridge.*}]
set_false_path -hold -from [get_cells {u_apb_regs.request* u_apb_regs.held_*}] -to [get_cells {u_reg_bridge.*}]
set_max_delay 1204.7 -ignore_clock_latency -from [get_cells {u_reg_bridge.acknowledge* u_reg_bridge.dsp_reset* u_reg_bridge.read_data* u_reg_bridge.status_error*}] -to [get_cells {u_apb_regs.*}]
set_false_path -hold -from [get_cells {u_reg_bridge.acknowledge* u_reg_bridge.dsp_reset* u_reg_bridge.read_data* u_reg_bridge.status_error*}] -to [get_cells {u_apb_regs.*}]
