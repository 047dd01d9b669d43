# clocks
set clk_period 8.51
set hclk_period 13.33

# shift mode periods, set before this file is read
if {[info exists shift_period]} {
  set clk_period $shift_period
  set hclk_period $shift_period
}

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.4 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# port budget reference
# budgets count from the mean clock arrival at the registers, so this must
# follow the clocks, case analysis and loads. before the tree is built it
# gives the bare clock
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# entropy decoder
set_input_delay {*}$core -max 3.4 [get_ports -filter "direction == input" ed_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" ed_*]
set_output_delay {*}$core -max 3.4 [get_ports -filter "direction == output" ed_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" ed_*]

# inverse transform
set_input_delay {*}$core -max 3.8 [get_ports -filter "direction == input" it_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" it_*]
set_output_delay {*}$core -max 3.8 [get_ports -filter "direction == output" it_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" it_*]

# reconstruction
set_input_delay {*}$core -max 3.0 [get_ports -filter "direction == input" rc_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" rc_*]
set_output_delay {*}$core -max 3.0 [get_ports -filter "direction == output" rc_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" rc_*]

# motion compensation
set_input_delay {*}$core -max 4.3 [get_ports -filter "direction == input" mc_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" mc_*]
set_output_delay {*}$core -max 4.3 [get_ports -filter "direction == output" mc_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" mc_*]

# video dma
set_input_delay {*}$core -max 4.6 [get_ports -filter "direction == input" dma_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" dma_*]
set_output_delay {*}$core -max 4.6 [get_ports -filter "direction == output" dma_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" dma_*]

# ahb-lite slave
set_input_delay {*}$fabric -max 6.7 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$fabric -max 6.7 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric -min 0 [get_ports -filter "direction == output" ahb_*]

# resets
set_input_delay 0 -clock clk [get_ports rst_n]

# hresetn is a signal of the ahb-lite interface, released synchronously to
# hclk, and takes its budget, so that recovery and removal are checked on the
# hclk registers that it resets
set_input_delay {*}$fabric -max 6.7 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# rst_n asserts asynchronously and is released through the core's reset
# synchronizer. it is bounded to the functional core period in both modes, so
# a release reaches all its registers within one cycle, and removal is not
# checked
set_max_delay 8.51 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

set fabric_reset_sync [get_pins u_param_cdc.u_fabric_reset_sync.stage1*/D]
if {[llength $fabric_reset_sync] != 1} {
  error "olmv.sdc: no single first stage of the fabric reset synchronizer"
}
# hresetn reaches the core only through the first stage of its synchronizer,
# which samples a level asynchronous to clk. that path, the port's 6.7 ns
# included, is bounded to the functional core period in both modes, and its
# hold is not checked
set_max_delay 8.51 -ignore_clock_latency -from [get_ports hresetn] -to $fabric_reset_sync
set_false_path -hold -from [get_ports hresetn] -to $fabric_reset_sync

# scan
# scan_en and test_mode are left free here so that the flow repairs both
# modes together, and the mode files hold them. they reach registers of both
# clocks, so they are timed against both. test ports get 40% of their clock's
# period outside the block, since the specification gives them no figure
set core_test [expr {0.4 * $clk_period}]
set fabric_test [expr {0.4 * $hclk_period}]

set_input_delay {*}$core -max $core_test [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$fabric -max $fabric_test -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports {scan_en test_mode}]

# chains 0 to 6 on clk, chain 7 on hclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay {*}$core -max $core_test $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $core_test $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

set_input_delay {*}$fabric -max $fabric_test [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max $fabric_test [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# clock crossings
# clk and hclk are asynchronous. every path between them ends on a
# synchronizer's first stage or on a word held stable while its handshake
# crosses. each is bounded to the functional core period, the shorter one, in
# both modes, so the word settles before the handshake lets it be captured,
# and hold is not checked
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
