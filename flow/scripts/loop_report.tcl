source $::env(SCRIPTS_DIR)/load.tcl
set sdc $::env(XPIC_STAGE).sdc
if {![file exists $::env(RESULTS_DIR)/$sdc]} {
    set sdc 2_floorplan.sdc
}
load_design $::env(XPIC_STAGE).odb $sdc
source $::env(XPIC_ROOT)/flow/scripts/report_parasitics.tcl
report_parasitics $::env(XPIC_STAGE)
# timing on one thread, as in clock_report.tcl, whose threaded arrival
# search aborted once (ORD-2018, run r11)
set_thread_count 1
set block [ord::get_db_block]

# decision registers of the feedback loop
set registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    foreach pattern $::env(XPIC_LOOP_REGISTERS) {
        if {[string match $pattern [$inst getName]]} {
            lappend registers $inst
            break
        }
    }
}
if {![llength $registers]} {
    puts "loop: no register matches $::env(XPIC_LOOP_REGISTERS)"
    exit 1
}
set cells [lmap inst $registers {get_cells [$inst getName]}]

set paths [find_timing_paths -path_delay max -corner slow -from $cells -to $cells -group_path_count 1]
if {![llength $paths]} {
    puts "loop: no path from the decision registers back to themselves"
    exit 1
}
set path [lindex $paths 0]
set slack [get_property $path slack]
puts [format "loop: %d decision registers, worst slack %.3f ns at the slow corner" [llength $registers] $slack]

# functional paths (D, not the scan input) from the lms accumulators straight
# into the decision registers
set accumulators {}
foreach cell [all_registers -cells] {
    if {[string match u_lms/* [get_full_name $cell]]} {
        lappend accumulators $cell
    }
}
set data_pins [lmap cell $cells {get_pins [get_full_name $cell]/D}]
set from_lms [find_timing_paths -path_delay max -corner slow -from $accumulators -to $data_pins -group_path_count 1]
if {[llength $from_lms]} {
    set lms_path [lindex $from_lms 0]
    puts [format "loop: worst path from an lms register into a decision register, slack %.3f ns, from %s" \
        [get_property $lms_path slack] [get_full_name [get_property $lms_path startpoint]]]
} else {
    puts "loop: no path from an lms register into a decision register"
}
report_checks -path_delay max -corner slow -from $cells -to $cells -fields {fanout cap slew} -digits 3

# the same at each further corner that XPIC_LOOP_CORNERS names
if {[info exists ::env(XPIC_LOOP_CORNERS)]} {
    foreach corner $::env(XPIC_LOOP_CORNERS) {
        if {$corner eq "slow"} {
            continue
        }
        set paths [find_timing_paths -path_delay max -corner $corner -from $cells -to $cells -group_path_count 1]
        if {![llength $paths]} {
            puts "loop: no path from the decision registers back to themselves at the $corner corner"
            exit 1
        }
        puts [format "loop: %d decision registers, worst slack %.3f ns at the %s corner" \
            [llength $registers] [get_property [lindex $paths 0] slack] $corner]
        report_checks -path_delay max -corner $corner -from $cells -to $cells -fields {fanout cap slew} -digits 3
    }
}

# loop cells: the fan-out cone of the registers that also lies in their fan-in cone
proc cone {registers direction} {
    set found {}
    set nets {}
    foreach inst $registers {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {$direction eq "forward" && [$iterm isOutputSignal]} {
                lappend nets $net
            }
            if {$direction eq "backward" && [[$iterm getMTerm] getName] eq "D"} {
                lappend nets $net
            }
        }
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[info exists seen($net)]} {
            continue
        }
        set seen($net) 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock] || [dict exists $found $inst]} {
                continue
            }
            if {($direction eq "forward" && [$iterm isInputSignal]) || ($direction eq "backward" && [$iterm isOutputSignal])} {
                dict set found $inst 1
                foreach other [$inst getITerms] {
                    set next [$other getNet]
                    if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} {
                        continue
                    }
                    if {($direction eq "forward" && [$other isOutputSignal]) || ($direction eq "backward" && [$other isInputSignal])} {
                        lappend nets $next
                    }
                }
            }
        }
    }
    return $found
}

set forward [cone $registers forward]
set backward [cone $registers backward]
set loop $registers
dict for {inst _} $forward {
    if {[dict exists $backward $inst]} {
        lappend loop $inst
    }
}

set area 0.0
set bounds {}
foreach inst $loop {
    set box [$inst getBBox]
    set bounds [list \
        [expr {[llength $bounds] ? min([lindex $bounds 0], [$box xMin]) : [$box xMin]}] \
        [expr {[llength $bounds] ? min([lindex $bounds 1], [$box yMin]) : [$box yMin]}] \
        [expr {[llength $bounds] ? max([lindex $bounds 2], [$box xMax]) : [$box xMax]}] \
        [expr {[llength $bounds] ? max([lindex $bounds 3], [$box yMax]) : [$box yMax]}]]
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
lassign [lmap value $bounds {ord::dbu_to_microns $value}] left bottom right top
set die [$block getDieArea]
puts [format "loop: %d cells, %.0f um2, bounding box (%.1f %.1f) to (%.1f %.1f) um, %.0f x %.0f um, centre (%.0f %.0f), die centre (%.0f %.0f)" \
    [llength $loop] $area $left $bottom $right $top [expr {$right - $left}] [expr {$top - $bottom}] \
    [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}] \
    [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]] [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]]
if {$slack < 0} {
    puts "FAIL  loop_slack: loop slack is negative"
    exit 1
}
