source [file dirname [info script]]/common.tcl
read_liberty $::env(CHECK_MODEL)
set libraries [get_libs *]
if {[llength $libraries] != 1} {
    error "[llength $libraries] libraries read"
}
set name [get_name [lindex $libraries 0]]
if {$name ne $::env(CHECK_LIBRARY)} {
    problem "library is $name, not $::env(CHECK_LIBRARY)"
}
set cells [get_lib_cells $name/*]
if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne "xpic"} {
    problem "library holds [lmap cell $cells {get_name $cell}], not the one cell xpic"
}
set cell [get_lib_cells $name/xpic]

# pins, one for each bit, with their capacitance
set pins {}
set clocks {}
foreach pin [get_lib_pins -of_objects $cell] {
    if {[$pin is_bus]} {
        continue
    }
    lappend pins [list [get_name $pin] [string map {bidirect inout} [get_property $pin direction]]]
    if {[get_property $pin is_clock]} {
        lappend clocks [get_name $pin]
    }
    if {[get_property $pin direction] eq "input" && [get_property $pin capacitance] eq ""} {
        problem "pin [get_name $pin] has no capacitance"
    }
}
compare_ports $pins [design_ports signal]

set file [open $::env(CHECK_MODEL)]
set text [read $file]
close $file

# voltage and temperature of the corner that names the library
if {[regexp {_(\d+)p(\d+)V_(m?)(\d+)C$} $::env(CHECK_LIBRARY) -> volts decimals minus degrees]} {
    set corner [dict create nom_voltage $volts.$decimals nom_temperature [expr {$minus eq "m" ? -$degrees : $degrees}]]
    dict for {attribute value} $corner {
        if {![regexp "$attribute\\s*:\\s*(-?\[0-9.\]+)" $text -> found]} {
            problem "no $attribute"
        } elseif {abs($found - $value) > 1e-6} {
            problem "$attribute is $found, not $value"
        }
    }
} else {
    problem "$::env(CHECK_LIBRARY) names no corner"
}

# supply pins, which OpenSTA reads but does not list, from the pg_pin groups
set supplies {}
foreach {group name kind} [regexp -all -inline {pg_pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*pg_type\s*:\s*primary_(power|ground)\s*;} $text] {
    lappend supplies [list $name $kind]
}
set expected {}
foreach use {power ground} {
    foreach pair [design_ports $use] {
        lappend expected [list [lindex $pair 0] $use]
    }
}
compare_ports $supplies $expected

# clock pins
if {[lsort $clocks] ne [lsort $::env(CHECK_CLOCKS)]} {
    problem "clock pins are {$clocks}, not {$::env(CHECK_CLOCKS)}"
}

# every arc is timed from a clock pin
set roles {}
foreach arcs [lindex [get_timing_edges -of_objects $cell] 0] {
    set from [$arcs from]
    set role [$arcs role]
    dict incr roles $role
    if {$from ne "NULL" && [$from bus_name] ni $clocks} {
        problem "arc $role to [[$arcs to] bus_name] starts at [$from bus_name], which is no clock"
    }
}
foreach role {setup hold "Reg Clk to Q"} {
    if {![dict exists $roles $role]} {
        problem "no $role arc"
    }
}
puts "arcs: $roles"
finish liberty
