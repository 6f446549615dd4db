source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ahb clock
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode
# scan enable is high while the chains shift, so every clock gate is open and every scan flop takes si
set_case_analysis 1 [get_ports scan_en]
# test mode is high for the whole test
set_case_analysis 1 [get_ports scan_mode]

# outside of the block
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# sram macros, typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# track link and core reset
set link_inputs [get_ports {rst_n trk_valid trk_header trk_last trk_data[*]}]
set_input_delay {*}$clk_outside -max 613 $link_inputs
set_input_delay {*}$clk_outside -min 0 $link_inputs
set link_outputs [get_ports {trk_ovf_event trk_ovf_cone}]
set_output_delay {*}$clk_outside -max 613 $link_outputs
set_output_delay {*}$clk_outside -min 0 $link_outputs

# vertex
set vertex_inputs [get_ports {vtx_valid vtx_z[*] vtx_zvar[*] vtx_tag[*]}]
set_input_delay {*}$clk_outside -max 425 $vertex_inputs
set_input_delay {*}$clk_outside -min 0 $vertex_inputs

# results
set result_outputs [get_ports {res_valid res_empty res_cone[*] res_pass[*] res_sum[*] res_order[*]}]
set_output_delay {*}$clk_outside -max 380 $result_outputs
set_output_delay {*}$clk_outside -min 0 $result_outputs

# ahb and its reset
set ahb_inputs [get_ports {hresetn ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_burst[*] ahb_prot[*] ahb_wdata[*] ahb_ready}]
set_input_delay {*}$hclk_outside -max 2000 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_readyout ahb_rdata[*] ahb_resp}]
set_output_delay {*}$hclk_outside -max 2000 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# scan chains 0 to 14 on clk, chain 15 on hclk, driven and sampled by the tester
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$clk_outside -max 2000 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$clk_outside -max 2000 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$hclk_outside -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$hclk_outside -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[15]}]

# crossings between clk and hclk
# every path between the clocks ends at a two-flop synchronizer or at a register that loads only after a
# synchronized handshake has seen its data held, so the data path is bounded to one clk period and hold is not checked
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# hold across the asynchronous boundary is meaningless, the bound above keeps the setup side
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# hold across the asynchronous boundary is meaningless, the bound above keeps the setup side
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
