source [file dirname [info script]]/common.tcl
set corners $::env(CHECK_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach library [dict get $::env(CHECK_CORNER_LIBERTY) $corner] {
        read_liberty -corner $corner $library
    }
}
read_verilog $::env(CHECK_NETLIST)
link_design xpic
foreach corner $corners {
    read_spef -corner $corner [dict get $::env(CHECK_CORNER_SPEF) $corner]
}
read_sdc $::env(CHECK_SDC)

# clocks on the ports of their names, at their periods
foreach {name period} $::env(CHECK_CLOCK_PERIODS) {
    set clock [get_clocks -quiet $name]
    if {![llength $clock]} {
        problem "no clock $name"
        continue
    }
    if {abs([get_property $clock period] - $period) > 1e-6} {
        problem "clock $name has a period of [get_property $clock period] ns, not $period"
    }
    set sources [lmap source [get_property $clock sources] {get_full_name $source}]
    if {$sources ne [list $name]} {
        problem "clock $name is defined on {$sources}, not on the port $name"
    }
}

# every port has its delay and every register its clock
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -no_clock
set unconstrained [string trim [sta::redirect_string_end]]
if {$unconstrained ne ""} {
    problem "check_setup reports:\n$unconstrained"
}

# the block's own timing in this mode, again
set file [open $::env(CHECK_TIMING)]
foreach row [split [string trim [read $file]] \n] {
    set corner [lindex $row 0]
    set scene [sta::find_scene $corner]
    set figures {}
    foreach delay {max min} {
        lappend figures [expr {[sta::worst_slack_scene $scene $delay] * 1e9}]
        lappend figures [expr {[sta::total_negative_slack_scene_cmd $scene $delay] * 1e9}]
    }
    foreach label {"setup WNS" "setup TNS" "hold WNS" "hold TNS"} block [lrange $row 1 end] figure $figures {
        puts [format "%s %s: %.4f ns, block %.4f ns" $corner $label $figure $block]
        # a total is held to its own size, because it sums every endpoint
        if {abs($figure - $block) > $::env(CHECK_TOLERANCE) + 1e-5 * abs($block)} {
            problem [format "%s %s is %.4f ns against %.4f ns on the block" $corner $label $figure $block]
        }
    }
}
close $file
finish sdc
