# Blaj-BSA functional mode (ps, fF)

# core clock
create_clock -name clk -period 1176 [get_ports clk]

# APB clock, asynchronous to the core
create_clock -name pclk -period 10000 [get_ports apb_pclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# memory macros, scaled to the corner
source [file join [file dirname [info script]] memory_derates.tcl]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the
# tree is built, and from the ideal edge before it.
source /opt/signoff/sdc.tcl

# west stream and east handshake
set core_edge [at_mean_arrival clk]
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*] m_axis_tready}]
set_input_delay {*}$core_edge -max 530 $stream_inputs
set_input_delay {*}$core_edge -min 0 $stream_inputs

# east stream and west handshake
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser* s_axis_tready}]
set_output_delay {*}$core_edge -max 470 $stream_outputs
set_output_delay {*}$core_edge -min 0 $stream_outputs

# APB
set apb_edge [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_edge -max 5000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_edge -max 5000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# Functional mode ties the scan enable low, so every scan flop takes D and the
# clock gates follow their enables. Shift mode times the scan enable at 10 ns.
set_case_analysis 0 [get_ports scan_en]

# scan, chains 0 to 6 on clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_edge -max 530 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -max 470 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs

# scan, chain 7 on pclk
set_input_delay {*}$apb_edge -max 530 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_edge -max 470 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[7]}]

# Both resets are asynchronous and enter two-flop synchronizers, so they
# get no input delay, only the crossing bound, and no hold check.
set reset_inputs [get_ports {rst_n apb_presetn}]
set_max_delay 1176 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# The clocks are asynchronous. Every crossing goes through a synchronizer or
# is held data qualified by one, so it is bounded to one core period and has
# no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
