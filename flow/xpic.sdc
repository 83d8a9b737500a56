source /opt/signoff/sdc.tcl

if {![info exists sdc_mode]} {
    set sdc_mode flow
}

if {$sdc_mode eq "shift"} {
    set core_period 40.0
    set bus_period 40.0
    set symbol_input 10.0
    set symbol_output 10.0
    set bus_input 10.0
    set bus_output 10.0
    set other_input 10.0
    set other_output 10.0
} else {
    set core_period 7.14
    set bus_period 14.28
    set symbol_input 2.9
    set symbol_output 3.6
    set bus_input 6.4
    set bus_output 6.4
    set other_input 2.9
    set other_output 3.6
}

# core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# bus clock
create_clock -name aclk -period $bus_period [get_ports aclk]
set_clock_uncertainty -setup 0.43 [get_clocks aclk]
set_clock_uncertainty -hold 0.05 [get_clocks aclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [get_ports out_*]
set_load 0.010 [get_ports -filter "direction == output" {s_axi_* irq scan_out*}]

set core [at_mean_arrival clk]
set bus [at_mean_arrival aclk]

# symbol streams
set_input_delay {*}$core -max $symbol_input [get_ports in_*]
set_input_delay {*}$core -min 0.0 [get_ports in_*]
set_output_delay {*}$core -max $symbol_output [get_ports out_*]
set_output_delay {*}$core -min 0.0 [get_ports out_*]

# core reset and core scan chains
set core_inputs [get_ports {rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $other_input $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $other_output $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# axi4-lite slave and interrupt
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" {s_axi_* irq}]
set_input_delay {*}$bus -max $bus_input $axi_inputs
set_input_delay {*}$bus -min 0.0 $axi_inputs
set_output_delay {*}$bus -max $bus_output $axi_outputs
set_output_delay {*}$bus -min 0.0 $axi_outputs

# bus reset and bus scan chain
set bus_inputs [get_ports {aresetn scan_in[7]}]
set_input_delay {*}$bus -max $other_input $bus_inputs
set_input_delay {*}$bus -min 0.0 $bus_inputs
set_output_delay {*}$bus -max $other_output [get_ports {scan_out[7]}]
set_output_delay {*}$bus -min 0.0 [get_ports {scan_out[7]}]

# test controls reach both domains
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max $other_input $test_controls
set_input_delay {*}$core -min 0.0 $test_controls
set_input_delay {*}$bus -max $other_input -add_delay $test_controls
set_input_delay {*}$bus -min 0.0 -add_delay $test_controls

# test controls and reset bypass in the flow's own mode
if {$sdc_mode eq "flow"} {
    # scan_en and test_mode are constant in func and in shift, and change only
    # while the clocks run at the 25 MHz shift rate or stand still, so their
    # paths get 25 ns instead of one core period (shift leaves 30 ns after its
    # input delay)
    set_max_delay 25.0 -from $test_controls

    # the raw resets pass their synchronizers only through the test-mode
    # bypass, which func holds off and shift times at 40 ns, so these paths
    # get the same 25 ns
    set bypass [get_pins -of_objects [get_nets {core_rst_n bus_rst_n u_regs/core_alive}] -filter "direction == output"]
    set_max_delay 25.0 -from [get_ports {rst_n aresetn}] -through $bypass
}

# clk and aclk are asynchronous, and every crossing passes a synchronizer or
# data held under the request and acknowledge handshake, so each crossing is
# bounded by one core period and its hold check is dropped. in shift the
# tester drives both clocks in phase at 25 MHz, so paths between them are
# timed at that period; test_mode then takes rst_n straight to the aclk
# registers past their synchronizer
if {$sdc_mode ne "shift"} {
    set_max_delay 7.14 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks aclk]
    set_max_delay 7.14 -ignore_clock_latency -from [get_clocks aclk] -to [get_clocks clk]
}

# no hold check across the domains: they are asynchronous in func, and in
# shift every flop loads its scan input from a flop of its own domain
set_false_path -hold -from [get_clocks clk] -to [get_clocks aclk]
set_false_path -hold -from [get_clocks aclk] -to [get_clocks clk]
