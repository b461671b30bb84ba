# Scan shift mode constraints

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has one timing view for every corner, so its delays get 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# Hold scan shift on, which opens every clock gate and holds both internal resets off
set_case_analysis 1 [get_ports scan_en]

# Outside drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

# Functional ports keep their budgets while the chains shift

# West interface
set west_inputs [get_ports {west_in_valid west_in_data[*]}]
set west_outputs [get_ports {west_in_ready west_dec_valid west_dec_data[*]}]
set_input_delay {*}$core -max 650 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 650 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# East interface
set east_outputs [get_ports {east_dec_valid east_dec_data[*]}]
set_output_delay {*}$core -max 450 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# AHB interface
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$bus -max 2000 $ahb_inputs
set_input_delay {*}$bus -min 0 $ahb_inputs
set_output_delay {*}$bus -max 2000 $ahb_outputs
set_output_delay {*}$bus -min 0 $ahb_outputs

# Scan chains
# Each chain holds the registers of one clock, and stitching decides which ports it takes. A scan port is therefore
# timed against hclk when it meets a register of u_regs, which holds the only hclk scan registers, and against clk
# otherwise, which takes in every port before stitching. The ports get 2000 ps, a fifth of the shift period.
set budget [dict create clk $core hclk $bus]
foreach index {0 1 2 3 4 5 6 7} {
  set scan_input [get_ports "scan_in\[$index\]"]
  set scan_output [get_ports "scan_out\[$index\]"]

  set input_clock clk
  foreach cell [get_fanout -from $scan_input -endpoints_only -only_cells -flat] {
    if {[string match u_regs.* [get_full_name $cell]]} {
      set input_clock hclk
    }
  }
  set output_clock clk
  foreach cell [get_fanin -to $scan_output -startpoints_only -only_cells -flat] {
    if {[string match u_regs.* [get_full_name $cell]]} {
      set output_clock hclk
    }
  }

  set_input_delay {*}[dict get $budget $input_clock] -max 2000 $scan_input
  set_input_delay {*}[dict get $budget $input_clock] -min 0 $scan_input
  set_output_delay {*}[dict get $budget $output_clock] -max 2000 $scan_output
  set_output_delay {*}[dict get $budget $output_clock] -min 0 $scan_output
}

# Core reset
set_input_delay {*}$core 0 [get_ports rst_n]
set core_reset_sync [get_cells u_rst_core.u_sync.sync_meta*]

# rst_n is asynchronous and reaches only its synchronizer, so that path is held to 1000 ps without clock latency.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sync
# rst_n has no phase to clk, so no hold check applies at its synchronizer.
set_false_path -hold -from [get_ports rst_n] -to $core_reset_sync

# AHB reset
set_input_delay {*}$bus 0 [get_ports hresetn]
set bus_reset_sync [get_cells u_rst_ahb.u_sync.sync_meta*]

# hresetn is asserted asynchronously and reaches only its synchronizer, so that path is held to 1000 ps as well.
set_max_delay 1000 -ignore_clock_latency -from [get_ports hresetn] -to $bus_reset_sync
# hresetn has no phase to hclk while it is asserted, so no hold check applies at its synchronizer.
set_false_path -hold -from [get_ports hresetn] -to $bus_reset_sync

# Table request, hclk to clk
set request_sync [get_cells u_control.*sync_meta*]

# table_req enters the clk domain only through a two-flop synchronizer, so it is held to 1000 ps without latency.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to $request_sync
# clk and hclk have no fixed phase, so no hold check applies at the request synchronizer.
set_false_path -hold -from [get_clocks hclk] -to $request_sync

# Table acknowledge, clk to hclk
set acknowledge_sync [get_cells u_regs.*sync_meta*]

# table_ack enters the hclk domain only through a two-flop synchronizer, so it is held to 1000 ps without latency.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync
# clk and hclk have no fixed phase, so no hold check applies at the acknowledge synchronizer.
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

# Table bus, hclk to clk
set table_value [get_cells u_control.table_value*]

# The tables cannot be written while the request is up, and the control reads them only after the synchronized
# request, so the bus into its value register is held to 1000 ps without latency.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to $table_value
# The tables hold still while they are read, so no hold check applies at the value register.
set_false_path -hold -from [get_clocks hclk] -to $table_value
