source [file dirname [info script]]/common.tcl
read_libraries
read_liberty $::env(CHECK_MODEL)

source [file dirname [info script]]/../../flow/scripts/handoff_chip.tcl
link_chip [design_ports signal]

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

# each port's worst setup and hold slack on the model, on paths that start
# and end on one clock as in the block's figures. end is -from or -to, or
# one of them for a rising or a falling data edge only (-rise_from)
proc port_slack {port end delay} {
    foreach path [find_timing_paths -path_delay $delay $end $port -group_path_count 20 -sort_by_slack] {
        set clock [get_full_name [get_property $path endpoint_clock]]
        if {[get_full_name [get_property $path startpoint_clock]] eq $clock} {
            return [list [get_property $path slack] $clock]
        }
    }
    return {- -}
}

# the paths between clk and aclk stay out of the models, because the clocks
# are asynchronous and the block synchronizes every crossing
proc crossings {port end} {
    foreach delay {max min} {
        foreach path [find_timing_paths -path_delay $delay $end $port -group_path_count 20] {
            set from [get_property $path startpoint_clock]
            set to [get_property $path endpoint_clock]
            if {$from ne "" && $to ne "" && [get_full_name $from] ne [get_full_name $to]} {
                problem "[get_full_name $port]: the model times a path from [get_full_name $from] to [get_full_name $to]"
                return
            }
        }
    }
}

# a model slack above the block's own sign-off slack is optimism, and more
# than 1 ps of it fails. The 1 ps covers the rounding of both tables.
# Pessimism may stay up to a fifth of the mean clock arrival and 0.1 ns
# more. Beyond that the model is likely of another corner or has a broken arc
set rounding 0.001
set compared 0
set optimism {0.0 none}
set pessimism {0.0 none}
proc compare {label model block clock} {
    incr ::compared
    set difference [expr {$model - $block}]
    set allowance [expr {0.2 * [dict get $::arrivals $clock] + 0.1}]
    puts [format "%-26s model %8.3f block %8.3f difference %+.3f ns" $label $model $block $difference]
    if {$difference > [lindex $::optimism 0]} {
        set ::optimism [list $difference $label]
    }
    if {-$difference > [lindex $::pessimism 0]} {
        set ::pessimism [list [expr {-$difference}] $label]
    }
    if {($model >= 0) != ($block >= 0)} {
        problem [format "%s: the model gives %.3f ns and the block %.3f ns" $label $model $block]
    } elseif {$difference > $::rounding} {
        problem [format "%s: the model gives %.3f ns and the block %.3f ns, %.3f ns optimistic" $label $model $block $difference]
    } elseif {-$difference > $allowance} {
        problem [format "%s: the model gives %.3f ns and the block %.3f ns, more than %.3f ns pessimistic" $label $model $block $allowance]
    }
}

# block rows are name, direction, worst setup and hold slack, and then, where
# the table has them, the setup and hold slack of a rising and of a falling
# data edge
set file [open $::env(CHECK_BLOCK)]
set rows [split [string trim [read $file]] \n]
close $file
foreach row $rows {
    lassign $row name direction block_setup block_hold
    set port [get_ports -quiet $name]
    if {![llength $port]} {
        problem "port $name of the block is not a pin of the model"
        continue
    }
    set end [expr {$direction eq "input" ? "-from" : "-to"}]
    crossings $port $end
    foreach check {setup hold} delay {max min} block [list $block_setup $block_hold] {
        lassign [port_slack $port $end $delay] model clock
        if {$model eq "-" || $block eq "-"} {
            if {$model ne $block} {
                problem "$name $check: model $model, block $block"
            }
            continue
        }
        compare "$name $check" $model $block $clock
    }
    if {[llength $row] < 8} {
        continue
    }
    foreach check {setup setup hold hold} edge {rise fall rise fall} delay {max max min min} block [lrange $row 4 7] {
        lassign [port_slack $port -${edge}_[string range $end 1 end] $delay] model clock
        if {$model ne "-" && $block ne "-"} {
            compare "$name $check $edge" $model $block $clock
        }
    }
}
puts [format "model: %d port checks compared, largest optimism %.3f ns (%s), largest pessimism %.3f ns (%s)" \
    $compared {*}$optimism {*}$pessimism]
if {$compared == 0} {
    problem "no port check to compare"
}
finish model
