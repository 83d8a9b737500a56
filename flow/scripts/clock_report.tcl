source $::env(SCRIPTS_DIR)/load.tcl
# the stage's SDC already has propagated clocks and the port budgets. the
# SDC sourced again on top of it defined the clocks anew under the budgets'
# reference pins, and the report then crashed in the arrival search in 2 of
# 4 runs on the final database of r26
load_design $::env(XPIC_STAGE).odb $::env(XPIC_STAGE).sdc
source $::env(XPIC_ROOT)/flow/scripts/report_parasitics.tcl
report_parasitics $::env(XPIC_STAGE)
# timing runs on one thread. In r11's first sign-off this report aborted
# inside OpenROAD (ORD-2018, a pin of no known kind, in a worker thread of the
# arrival search while it seeded the input delays that count from a reference
# pin); the same report on the same database ran cleanly before and after.
# With one thread the search runs no worker threads
set_thread_count 1
set block [ord::get_db_block]
set failures 0

# tree size and fanout; an antenna diode adds capacitance but is no fanout
set buffers 0
set widest 0
set wide {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
            continue
        } elseif {[$iterm isInputSignal]} {
            incr loads
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
            incr buffers
        }
    }
    set widest [expr {max($widest, $loads)}]
    if {$loads > 8} {
        lappend wide "[$net getName] ($loads)"
    }
}
puts "clock tree: $buffers buffers and inverters, largest fanout $widest"
if {[llength $wide]} {
    puts "FAIL  clock_fanout: clock nets with more than 8 loads: [llength $wide] [lrange $wide 0 4]"
    incr failures
}

# arrivals: late ones at the slow corner, early ones at the fast corner
puts [format "\n%-5s %-6s %8s %8s %8s %8s %8s" clock corner pins mean min max spread]
foreach clock {clk aclk} {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} {
            lappend macros $pin
        } else {
            lappend registers $pin
        }
    }
    if {![llength $registers]} {
        puts "FAIL  clock_reach: clock $clock reaches no registers"
        incr failures
        continue
    }
    foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
        set arrivals [lmap pin $registers {get_property $pin $property}]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        puts [format "%-5s %-6s %8d %8.3f %8.3f %8.3f %8.3f" $clock $corner [llength $arrivals] $mean $low $high [expr {$high - $low}]]
        if {$corner eq "slow"} {
            set spread($clock) [list $high [expr {$high - $low}]]
        }
        foreach pin $macros {
            set arrival [get_property $pin $property]
            puts [format "      %-6s %-32s arrival %.3f, %.3f ns ahead of the register mean" \
                $corner [get_full_name $pin] $arrival [expr {$mean - $arrival}]]
        }
    }
}

# slew at the registers' clock pins at slow, and the cells that drive them;
# for information, the limits are sign-off's
set worst {0 "" ""}
set drivers [dict create]
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} {
        continue
    }
    set slew [get_property $pin slew_max]
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            set driver [[[$other getInst] getMaster] getName]
        }
    }
    dict incr drivers $driver
    if {$slew > [lindex $worst 0]} {
        set worst [list $slew [get_full_name $pin] $driver]
    }
}
puts [format "\nregister clock pins: worst slew at slow %.1f ps at %s, driven by %s" \
    [expr {[lindex $worst 0] * 1e3}] [lindex $worst 1] [lindex $worst 2]]
puts "register clock pins by driving cell: [join [lmap {cell count} [lsort -stride 2 $drivers] {format "%s %d" $cell $count}] {, }]"

# decision registers of the loop
set loop {}
foreach pattern $::env(XPIC_LOOP_REGISTERS) {
    foreach cell [get_cells -quiet $pattern] {
        if {[[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
            lappend loop [get_pins -of_objects $cell -filter "direction == input && is_clock"]
        }
    }
}
if {[llength $loop]} {
    set arrivals [lmap pin $loop {get_property $pin arrival_max_rise}]
    set drivers [lsort -unique [lmap pin $loop {get_full_name [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]}]]
    puts [format "\nloop registers: %d, slow arrival %.3f to %.3f ns, on %d leaf nets" [llength $loop] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $drivers]]
    set spread(loop) [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
} else {
    puts "FAIL  loop_registers: no loop register found for XPIC_LOOP_REGISTERS"
    incr failures
}

# targets of the specification at the slow corner, sram clock lead aside
proc target {key ok text} {
    global failures
    puts "[expr {$ok ? {pass} : {FAIL}}]  $key: $text"
    if {!$ok} {
        incr failures
    }
}
puts ""
if {[info exists spread(clk)]} {
    lassign $spread(clk) latest register_skew
    target clock_insertion_delay [expr {$latest <= 1.8}] [format "clk insertion delay at slow %.3f ns (at most 1.8)" $latest]
    target clock_register_skew [expr {$register_skew <= 0.3}] [format "clk register skew at slow %.3f ns (at most 0.3)" $register_skew]
}
if {[info exists spread(loop)]} {
    target loop_register_skew [expr {$spread(loop) <= 0.05}] [format "loop register skew at slow %.3f ns (at most 0.05)" $spread(loop)]
}

# setup and hold by corner
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s: setup %.3f ns (total %.3f), hold %.3f ns (total %.3f)" $corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
}

puts "\nclock_report: $failures failures"
exit [expr {$failures > 0}]
