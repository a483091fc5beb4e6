# Blaj-BSA scan shift mode (ps, fF)

# both clocks shift at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports apb_pclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The scan enable is left free, so its paths to the scan flops and clock
# gates are timed with the 5 ns budget of the shift ports: it falls after the
# last shift edge and must settle at every SE pin before the capture edge,
# 10 ns later. The capture paths are timed at 10 ns as well.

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

# stream ports and chains 0 to 6 on clk
set core_edge [at_mean_arrival clk]
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*] m_axis_tready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_edge -max 5000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set core_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser* s_axis_tready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -max 5000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# APB and chain 7 on pclk
set apb_edge [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
set_input_delay {*}$apb_edge -max 5000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set_output_delay {*}$apb_edge -max 5000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# Both resets are asynchronous and enter two-flop synchronizers, so they
# get no input delay, only the crossing bound, and no hold check.
set reset_inputs [get_ports {rst_n apb_presetn}]
set_max_delay 1176 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# The clocks are asynchronous. Every crossing between registers goes through
# a synchronizer or is held data qualified by one, so it is bounded to one
# core period and has no hold check. The bounds start at the registers: the
# scan enable, timed against clk, also reaches the pclk flops of chain 7, and
# the tester drives both clocks from one edge in this mode, so that path
# keeps its setup and hold checks at 10 ns.
set clk_registers [all_registers -clock clk]
set pclk_registers [all_registers -clock pclk]
set_max_delay 1176 -ignore_clock_latency -from $clk_registers -to [get_clocks pclk]
set_false_path -hold -from $clk_registers -to [get_clocks pclk]
set_max_delay 1176 -ignore_clock_latency -from $pclk_registers -to [get_clocks clk]
set_false_path -hold -from $pclk_registers -to [get_clocks clk]
