source [file dirname [info script]]/common.tcl
read_libraries
read_liberty $::env(CHECK_MODEL)

source [file dirname [info script]]/../../flow/scripts/handoff_chip.tcl
link_chip [design_ports signal]

# drivers for which the models must hold, the lowest and the highest cell of
# each class of input in the order data, AXI, clk, aclk, and the sign-off's
set lowest {sg13g2_buf_1 sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_4}
set highest {sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16}
set signoff [lrepeat 4 sg13g2_buf_4]

# driver points: the sign-off's, and every end of the input drivers with
# every end of the clock drivers, because the clock edge moves the data's
set points [list $signoff]
foreach inputs [list $lowest $highest] {
    foreach clocks [list $lowest $highest] {
        lappend points [concat [lrange $inputs 0 1] [lrange $clocks 2 3]]
    }
}

# mean clock arrival at the macro's registers behind the clock port's driver,
# at each driver point
set arrivals {}
set file [open $::env(CHECK_ARRIVALS)]
foreach row [split [string trim [read $file]] \n] {
    if {[llength $row] != 3 || ![string is double -strict [lindex $row 2]]} {
        problem "a line of the clock arrivals that is not a driver point, a clock and a time: $row"
        continue
    }
    dict set arrivals {*}$row
}
close $file
foreach point $points {
    foreach clock {clk aclk} {
        if {![dict exists $arrivals $point $clock]} {
            problem "no arrival of $clock at the driver point [point_name $point]"
            dict set arrivals $point $clock 0.0
        }
    }
}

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

# loads
set_load 0.030 [get_ports out_*]
set_load 0.010 [get_ports -filter "direction == output" {s_axi_* irq scan_out*}]

# port budgets of the specification, from the mean clock arrival inside the
# macro; the minimum external delay is 0 on every port. The budgets of the
# previous driver point are unset first, so that none of them stays behind
proc budget {clock arrival ports input output} {
    set inputs [get_ports -quiet -filter "direction == input" $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    if {[llength $inputs]} {
        unset_input_delay -clock [get_clocks $clock] $inputs
        set_input_delay -clock $clock -max [expr {$input + $arrival}] $inputs
        set_input_delay -clock $clock -min $arrival $inputs
    }
    if {[llength $outputs]} {
        unset_output_delay -clock [get_clocks $clock] $outputs
        set_output_delay -clock $clock -max [expr {$output - $arrival}] $outputs
        set_output_delay -clock $clock -min [expr {-$arrival}] $outputs
    }
}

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
# than 1 ps of it fails at any driver point. The 1 ps covers the rounding of
# both tables. Pessimism may stay up to a fifth of the mean clock arrival and
# 0.1 ns more. Beyond that the model is likely of another corner or has a
# broken arc
set rounding 0.001
set compared 0
set optimism {0.0 none}
set pessimism {0.0 none}
set signoff_figures {input {0 0.0 {0.0 none}} output {0 0.0 {0.0 none}}}
set by_point {}
foreach point $points {
    dict set by_point $point {0 {0.0 none} {0.0 none}}
}
proc compare {label point direction model block clock} {
    incr ::compared
    set difference [expr {$model - $block}]
    set allowance [expr {0.2 * [dict get $::arrivals $point $clock] + 0.1}]
    set label "$label at [point_name $point]"
    puts [format "%-52s model %8.3f block %8.3f difference %+.3f ns" $label $model $block $difference]
    if {$difference > [lindex $::optimism 0]} {
        set ::optimism [list $difference $label]
    }
    if {-$difference > [lindex $::pessimism 0]} {
        set ::pessimism [list [expr {-$difference}] $label]
    }
    lassign [dict get $::by_point $point] count optimism pessimism
    if {$difference > [lindex $optimism 0]} {
        set optimism [list $difference $label]
    }
    if {-$difference > [lindex $pessimism 0]} {
        set pessimism [list [expr {-$difference}] $label]
    }
    dict set ::by_point $point [list [incr count] $optimism $pessimism]
    if {$point eq $::signoff} {
        lassign [dict get $::signoff_figures $direction] count sum largest
        if {-$difference > [lindex $largest 0]} {
            set largest [list [expr {-$difference}] $label]
        }
        dict set ::signoff_figures $direction [list [incr count] [expr {$sum + max(-$difference, 0.0)}] $largest]
    }
    if {($model >= 0) != ($block >= 0)} {
        problem [format "%s: the model gives %.3f ns and the block %.3f ns" $label $model $block]
    } elseif {$difference > $::rounding} {
        problem [format "%s: the model gives %.3f ns and the block %.3f ns, %.3f ns optimistic" $label $model $block $difference]
    } elseif {-$difference > $allowance} {
        problem [format "%s: the model gives %.3f ns and the block %.3f ns, more than %.3f ns pessimistic" $label $model $block $allowance]
    }
}

# block rows are the driver point, name, direction, worst setup and hold
# slack, and the setup and hold slack of a rising and of a falling data edge,
# or - where no path is timed
set table {}
set file [open $::env(CHECK_BLOCK)]
foreach row [split [string trim [read $file]] \n] {
    set figures [lrange $row 3 end]
    if {[llength $row] != 9 || [lindex $row 2] ni {input output} ||
        [llength [lsearch -all -not -regexp $figures {^(-|-?[0-9]+\.[0-9]+)$}]]} {
        problem "a line of the block table that is not a driver point, a port and its slacks: $row"
        continue
    }
    lassign $row point name
    if {$point ni $points} {
        problem "the block table has a driver point that the check does not time: [point_name $point]"
        continue
    }
    dict set table $point $name [lrange $row 2 end]
}
close $file

foreach point $points {
    if {![dict exists $table $point]} {
        problem "no block timing at the driver point [point_name $point]"
        continue
    }
    set rows [dict get $table $point]
    foreach pair [design_ports signal] {
        set name [lindex $pair 0]
        if {$name ni {clk aclk} && ![dict exists $rows $name]} {
            problem "no block timing of $name at the driver point [point_name $point]"
        }
    }

    set_drivers $point
    set core [dict get $arrivals $point clk]
    set bus [dict get $arrivals $point aclk]
    puts [format "driver point %s (data, AXI, clk, aclk): mean arrival %.4f ns on clk, %.4f ns on aclk" \
        [point_name $point] $core $bus]
    budget clk $core {in_* out_*} 2.9 3.6
    budget clk $core {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} 2.9 3.6
    budget clk $core {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} 2.9 3.6
    budget aclk $bus {s_axi_* irq} 6.4 6.4
    budget aclk $bus {aresetn scan_in[7] scan_out[7]} 2.9 3.6

    dict for {name row} $rows {
        lassign $row direction block_setup block_hold
        set port [get_ports -quiet $name]
        if {![llength $port]} {
            problem "port $name of the block is not a pin of the model"
            continue
        }
        set end [expr {$direction eq "input" ? "-from" : "-to"}]
        if {$point eq $signoff} {
            crossings $port $end
        }
        foreach check {setup hold} delay {max min} block [list $block_setup $block_hold] {
            lassign [port_slack $port $end $delay] model clock
            if {$model eq "-" || $block eq "-"} {
                if {$model ne $block} {
                    problem "$name $check at [point_name $point]: model $model, block $block"
                }
                continue
            }
            compare "$name $check" $point $direction $model $block $clock
        }
        foreach check {setup setup hold hold} edge {rise fall rise fall} delay {max max min min} block [lrange $row 3 6] {
            lassign [port_slack $port -${edge}_[string range $end 1 end] $delay] model clock
            if {$model ne "-" && $block ne "-"} {
                compare "$name $check $edge" $point $direction $model $block $clock
            }
        }
    }
}

dict for {point figures} $by_point {
    lassign $figures count most least
    puts [format "model: %d port checks compared at %s, largest optimism %.3f ns (%s), largest pessimism %.3f ns (%s)" \
        $count [point_name $point] {*}$most {*}$least]
}
puts [format "model: %d port checks compared at %d driver points, largest optimism %.3f ns (%s), largest pessimism %.3f ns (%s)" \
    $compared [llength $points] {*}$optimism {*}$pessimism]

# a margin at the sign-off's drivers alone leaves every input check there
# within the rounding, so the inputs' pessimism there is what the range costs
dict for {direction figures} $signoff_figures {
    lassign $figures count sum largest
    if {$count} {
        puts [format "model: %d %s checks compared at the sign-off's drivers, largest pessimism %.3f ns (%s), mean %.3f ns" \
            $count $direction {*}$largest [expr {$sum / $count}]]
    }
}
if {$compared == 0} {
    problem "no port check to compare"
}
finish model
