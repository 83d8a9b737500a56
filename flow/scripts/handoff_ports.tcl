source $::env(XPIC_ROOT)/flow/scripts/handoff_load.tcl
source $::env(XPIC_ROOT)/flow/scripts/handoff_chip.tcl
set corner $::env(XPIC_CORNER)
handoff_load $::env(XPIC_STAGE) $corner
source $::env(XPIC_ROOT)/flow/xpic_func.sdc
puts [format "handoff: block at %s, setup WNS %.3f ns, hold WNS %.3f ns" $corner [worst_slack -max] [worst_slack -min]]

# the block's own timing at each data port, against which the Liberty model
# is margined and checked. Paths from one clock to the other are left out,
# because the macro bounds them by its own set_max_delay
set_false_path -from [get_clocks clk] -to [get_clocks aclk]
set_false_path -from [get_clocks aclk] -to [get_clocks clk]

# driver points: the sign-off's drivers, then each end of the range of the
# input drivers with each end of that of the clock drivers
set ranges $::env(XPIC_DRIVERS)
set points [list [lrepeat 4 [dict get $ranges signoff]]]
foreach input {0 1} {
    foreach clock {0 1} {
        lappend points [lmap class $input_classes end [list $input $input $clock $clock] {
            set cells [dict get $ranges $class]
            if {[llength $cells] != 2} {
                error "drivers of $class are not a lowest and a highest cell: $cells"
            }
            lindex $cells $end
        }]
    }
}

# at the sign-off's drivers each slack comes from a path search and must
# equal the slack at the port's vertex. The other points take the vertex
# slack only, because a path search from one port takes about 50 ms, and
# where the sign-off's drivers time no path they give -
proc path_slack {port end delay} {
    set paths [find_timing_paths -path_delay $delay $end $port -sort_by_slack]
    if {![llength $paths]} {
        return -
    }
    return [format %.4f [get_property [lindex $paths 0] slack]]
}

proc worst {values} {
    set timed [lsearch -all -inline -not -exact $values -]
    if {![llength $timed]} {
        return -
    }
    return [format %.4f [tcl::mathfunc::min {*}$timed]]
}

set table [open $::env(XPIC_HANDOFF)/check/xpic_$corner.block w]
set arrivals [open $::env(XPIC_HANDOFF)/check/xpic_$corner.clocks w]
set transitions [open $::env(XPIC_HANDOFF)/check/xpic_$corner.transitions w]
set timed {}
foreach point $points {
    set_drivers $point
    set signoff [expr {$point eq [lindex $points 0]}]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$name in {clk aclk} || $direction ni {input output}} {
            continue
        }
        set end [expr {$direction eq "input" ? "from" : "to"}]
        set figures {}
        foreach delay {max min} {
            foreach edge {rise fall} {
                set vertex [format %.4f [get_property $port slack_${delay}_$edge]]
                if {$signoff} {
                    set slack [path_slack $port -${edge}_$end $delay]
                    if {$slack ne "-"} {
                        dict set timed $name 1
                        if {abs($slack - $vertex) > 0.0005} {
                            error "$name $delay $edge: the path slack $slack ns and the vertex slack $vertex ns differ"
                        }
                    }
                    dict set searched $name $delay $edge $slack
                } elseif {[dict get $searched $name $delay $edge] eq "-"} {
                    set slack -
                } else {
                    set slack $vertex
                }
                lappend figures $slack
            }
        }
        puts $table [list $point $name $direction [worst [lrange $figures 0 1]] [worst [lrange $figures 2 3]] {*}$figures]
    }

    # mean clock arrival at the registers, from which the port budgets count
    foreach clock [all_clocks] {
        puts $arrivals [list $point [get_full_name $clock] [format %.4f [mean_clock_arrival $clock]]]
    }

    # transitions at the timed input pins, in ns
    set slews {}
    foreach port [get_ports -filter "direction == input" *] {
        set name [get_full_name $port]
        if {[dict exists $timed $name] || $name in {clk aclk}} {
            set class [input_class $name]
            set edges [lmap edge {rise fall} {format %.4f [get_property $port slew_max_$edge]}]
            puts $transitions [list $point $class $name {*}$edges]
            dict lappend slews $class {*}$edges
        }
    }
    dict for {class values} $slews {
        puts [format "handoff: transition %-24s %-5s %-14s %.4f to %.4f ns" [point_name $point] $class \
            [lindex $point [lsearch $input_classes $class]] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
}
close $table
close $arrivals
close $transitions
puts "handoff: block at $corner, [llength $points] driver points: [join [lmap point $points {point_name $point}] {, }]"
