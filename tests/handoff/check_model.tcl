source [file dirname [info script]]/common.tcl
read_libraries
read_liberty $::env(CHECK_MODEL)

# a chip netlist of one instance of the model
set buses {}
foreach pair [design_ports signal] {
    lassign $pair name direction
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
    } else {
        dict set buses $name {}
    }
    dict set directions [regsub {\[\d+\]$} $name ""] $direction
}
set declarations {}
set connections {}
dict for {base bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    lappend declarations "  [dict get $directions $base] $range$base;"
    lappend connections ".$base\($base\)"
}
set wrapper [file tempfile netlist .v]
puts $wrapper "module xpic_chip ([join [dict keys $buses] {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  xpic u_xpic ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $netlist
link_design xpic_chip
file delete $netlist

# mean clock arrival at the macro's registers behind the clock port's driver
set file [open $::env(CHECK_ARRIVALS)]
set arrivals [string trim [read $file]]
close $file
set core [dict get $arrivals clk]
set bus [dict get $arrivals aclk]

# clocks, uncertainty and variation as the specification gives them
create_clock -name clk -period 7.14 [get_ports clk]
create_clock -name aclk -period 14.28 [get_ports aclk]
# the model's arcs count from its clock pins and hold the tree inside; with
# an ideal clock OpenSTA moves every check by the clock tree path arcs
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -setup 0.43 [get_clocks aclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk aclk}]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [get_ports out_*]
set_load 0.010 [get_ports -filter "direction == output" {s_axi_* irq scan_out*}]

# port budgets of the specification, from the mean clock arrival inside the
# macro; the minimum external delay is 0 on every port
proc budget {clock arrival ports input output} {
    set inputs [get_ports -quiet -filter "direction == input" $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    if {[llength $inputs]} {
        set_input_delay -clock $clock -max [expr {$input + $arrival}] $inputs
        set_input_delay -clock $clock -min $arrival $inputs
    }
    if {[llength $outputs]} {
        set_output_delay -clock $clock -max [expr {$output - $arrival}] $outputs
        set_output_delay -clock $clock -min [expr {-$arrival}] $outputs
    }
}
budget clk $core {in_* out_*} 2.9 3.6
budget clk $core {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} 2.9 3.6
budget clk $core {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} 2.9 3.6
budget aclk $bus {s_axi_* irq} 6.4 6.4
budget aclk $bus {aresetn scan_in[7] scan_out[7]} 2.9 3.6

# crossings between the asynchronous clocks, bounded by one core period
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks aclk]
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks aclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks aclk]
set_false_path -hold -from [get_clocks aclk] -to [get_clocks clk]

# each port's worst setup and hold slack on the model against the block's
# own, on paths that start and end on one clock as in the block's figures
proc port_slack {port end delay} {
    foreach path [find_timing_paths -path_delay $delay $end $port -group_path_count 20 -sort_by_slack] {
        set clock [get_full_name [get_property $path endpoint_clock]]
        if {[get_full_name [get_property $path startpoint_clock]] eq $clock} {
            return [list [get_property $path slack] $clock]
        }
    }
    return {- -}
}

# the block derates its own clock and data paths by 5% early and late, which
# the model's arcs do not carry, and that moves a port's slack by up to about
# a fifth of the clock arrival, so the check allows that and 0.1 ns more
set file [open $::env(CHECK_BLOCK)]
set rows [split [string trim [read $file]] \n]
close $file
set largest 0.0
set compared 0
foreach row $rows {
    lassign $row name direction block_setup block_hold
    set port [get_ports -quiet $name]
    if {![llength $port]} {
        problem "port $name of the block is not a pin of the model"
        continue
    }
    set end [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach check {setup hold} delay {max min} block [list $block_setup $block_hold] {
        lassign [port_slack $port $end $delay] model clock
        if {$model eq "-" || $block eq "-"} {
            if {$model ne $block} {
                problem "$name $check: model $model, block $block"
            }
            continue
        }
        incr compared
        set difference [expr {$model - $block}]
        set tolerance [expr {0.2 * [dict get $arrivals $clock] + 0.1}]
        set largest [expr {max($largest, abs($difference))}]
        puts [format "%-20s %-5s model %8.3f block %8.3f difference %+.3f ns" $name $check $model $block $difference]
        if {($model >= 0) != ($block >= 0)} {
            problem [format "%s %s: the model gives %.3f ns and the block %.3f ns" $name $check $model $block]
        } elseif {abs($difference) > $tolerance} {
            problem [format "%s %s: the model gives %.3f ns and the block %.3f ns, more than %.3f ns apart" $name $check $model $block $tolerance]
        }
    }
}
puts [format "model: %d port checks compared, largest difference %.3f ns" $compared $largest]
if {$compared == 0} {
    problem "no port check to compare"
}
finish model
