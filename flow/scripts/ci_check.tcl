source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
set block [ord::get_db_block]
set failures 0

proc verdict {ok text} {
    global failures
    puts "[expr {$ok ? {pass} : {FAIL}}]  $text"
    if {!$ok} {
        incr failures
    }
}

# unconstrained endpoints, missing port delays, unclocked registers, loops
set findings [sta::check_timing_cmd 1 1 0 1 1 1 1]
foreach finding $findings {
    puts "  [lindex $finding 0] [lrange $finding 1 5]"
}
verdict [expr {![llength $findings]}] "check_setup: [llength $findings] kinds of unconstrained or unclocked items"

# every constraint file matches objects: an empty query while they are read is a fault
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ci_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [uplevel 1 [list ci_COMMAND {*}$args]]
        if {![llength $found]} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
foreach sdc {flow/xpic.sdc flow/xpic_func.sdc flow/xpic_shift.sdc} {
    read_sdc $sdc
}
verdict [expr {![llength $unmatched]}] "constraints match objects: [llength $unmatched] empty queries [lrange $unmatched 0 4]"

# macros: placed and fixed, inside the core, on the manufacturing grid, apart
set core [$block getCoreArea]
set grid [[$block getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set ok [expr {[$inst isFixed] && [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
        && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] \
        && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    foreach other $macros {
        set near [$other getBBox]
        if {[$box xMax] > [$near xMin] && [$box xMin] < [$near xMax] && [$box yMax] > [$near yMin] && [$box yMin] < [$near yMax]} {
            set ok 0
        }
    }
    verdict $ok "macro [$inst getName] legal"
    lappend macros $inst
}
verdict [expr {[llength $macros] == 4}] "[llength $macros] macros"

# supplies: every supply pin on its net, and each grid connected (the cells are
# not on rows yet, so the grid and the macros are checked as at floorplan)
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend loose [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
verdict [expr {![llength $loose]}] "supply pins connected: [llength $loose] loose [lrange $loose 0 4]"
foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
    verdict $ok "check_power_grid $net $message"
}

puts "ci_check: $failures failures"
exit [expr {$failures > 0}]
