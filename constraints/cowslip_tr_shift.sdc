# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clock transitions
set_max_transition -clock_path 80 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the history macros have a typical view only, so they get twice the usual derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# test controls
# every flip-flop takes its scan input and every clock gate is open while shifting.
set_case_analysis 1 [get_ports scan_en]
# test_mode high bypasses both reset synchronizers, whose flops are outside the chains.
set_case_analysis 1 [get_ports test_mode]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ports on clk
# every port keeps half a shift period, the functional ones too, so that nothing goes untimed while shifting
set core_arrival [at_mean_arrival clk]
set core_inputs [get_ports {in_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_arrival -max 5000 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 5000 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# ports on pclk
set apb_arrival [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* scan_in[7]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr sts_* scan_out[7]}]
set_input_delay {*}$apb_arrival -max 5000 $apb_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_inputs
set_output_delay {*}$apb_arrival -max 5000 $apb_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_outputs

# resets
# with test_mode high the reset pins reach the synchronous resets of every register. The tester holds them
# through whole shift cycles, so they are bounded to half a shift period instead of timed.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 5000
# held steady across shift edges, no hold relation
set_false_path -hold -from [get_ports rst_n]
# presetn is bounded like rst_n.
set_max_delay -ignore_clock_latency -from [get_ports presetn] 5000
# held steady across shift edges, no hold relation
set_false_path -hold -from [get_ports presetn]

# clock crossings
# clk to pclk paths end in synchronizers or in held status data, bounded as in functional mode.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 941.176
# clk and pclk stay asynchronous while shifting, so there is no hold relation between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# pclk to clk paths, bounded the same way.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 941.176
# no hold relation, as above
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
