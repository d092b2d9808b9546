# Logic tile, functional mode (times in ps, loads in fF)

# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan enable is held low, so the clock gates follow their enables and the
# scan flops take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set data_inputs [get_ports {rst_n disp_* ret_* res_ready scan_en scan_in*}]
set data_outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets. Every port has a register at its pin inside the tile and
# another at the top, so the top's wire takes 700 ps of the cycle and the tile 300.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 700 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 700 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
