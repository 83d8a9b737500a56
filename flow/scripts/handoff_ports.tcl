source $::env(XPIC_ROOT)/flow/scripts/handoff_load.tcl
set corner $::env(XPIC_CORNER)
handoff_load $::env(XPIC_STAGE) $corner
source $::env(XPIC_ROOT)/flow/xpic_func.sdc

# the block's own timing at each data port, against which the Liberty model
# is margined and checked: worst setup and hold slack in ns, then setup and
# hold slack of a rising and of a falling data edge, or - where no timed path
# passes. Paths from one clock to the other are left out, because the macro
# bounds them by its own set_max_delay
proc port_slack {port end delay} {
    foreach path [find_timing_paths -path_delay $delay $end $port -group_path_count 20 -sort_by_slack] {
        if {[get_full_name [get_property $path startpoint_clock]] eq [get_full_name [get_property $path endpoint_clock]]} {
            return [format %.4f [get_property $path slack]]
        }
    }
    return -
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set table [open $::env(XPIC_HANDOFF)/check/xpic_$corner.block w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
        continue
    }
    set end [expr {$direction eq "input" ? "from" : "to"}]
    set row [list $name $direction]
    foreach delay {max min} {
        lappend row [port_slack $port -$end $delay]
    }
    foreach delay {max min} {
        foreach edge {rise fall} {
            lappend row [port_slack $port -${edge}_$end $delay]
        }
    }
    puts $table $row
}
close $table

# mean clock arrival at the registers, from which the port budgets count
set arrivals [open $::env(XPIC_HANDOFF)/check/xpic_$corner.clocks w]
foreach clock [all_clocks] {
    puts $arrivals [format "%s %.4f" [get_full_name $clock] [mean_clock_arrival $clock]]
}
close $arrivals
puts [format "handoff: block at %s, setup WNS %.3f ns, hold WNS %.3f ns" $corner [worst_slack -max] [worst_slack -min]]
