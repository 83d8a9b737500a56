source [file dirname [info script]]/common.tcl
read_libraries
read_verilog $::env(CHECK_NETLIST)
link_design xpic
read_spef $::env(CHECK_SPEF)

# every driver with a load annotated; unused inputs and outputs, and the
# dummy loads of the clock tree, drive nothing and have no parasitics
proc loads {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        error "no pin $name"
    }
    set count 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {$other ne $pin && [$other is_load]} {
            incr count
        }
    }
    $iterator finish
    return $count
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set floating 0
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partially]} {
        set section [expr {$partially eq "" ? "unannotated" : "partially"}]
        puts $line
    } elseif {[string trim $line] eq ""} {
        continue
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> driver]} {
        if {[loads $driver]} {
            problem "$driver drives a net without parasitics"
        } else {
            incr floating
        }
    } elseif {$section eq "partially" && [regexp {^ (\S+)$} $line -> driver]} {
        problem "$driver drives a net with parasitics to only some of its loads"
    } elseif {$section ne "partially" || ![regexp {^  \S+$} $line]} {
        problem "unparsed line of the annotation report: $line"
    }
}
if {$section eq ""} {
    problem "no annotation report"
}
puts "spef: $floating drivers without a load have no parasitics"

# ports and their directions from the name map and the port section
set names {}
set ports {}
set section ""
set file [open $::env(CHECK_SPEF)]
while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[regexp {^\*(NAME_MAP|PORTS|D_NET)} [lindex $words 0] -> section]} {
        if {$section eq "D_NET"} {
            break
        }
        continue
    }
    if {$section eq "NAME_MAP" && [llength $words] == 2} {
        dict set names [lindex $words 0] [string map {\\ ""} [lindex $words 1]]
    } elseif {$section eq "PORTS" && [llength $words] >= 2} {
        set name [lindex $words 0]
        if {[dict exists $names $name]} {
            set name [dict get $names $name]
        }
        set direction [dict get {I input O output B inout} [lindex $words 1]]
        lappend ports [list [string map {\\ ""} $name] $direction]
    }
}
close $file

# supply ports may stand in the port section, as bidirectional ones
set supplies [design_ports {power ground}]
set signals {}
foreach pair $ports {
    if {$pair in $supplies} {
        continue
    }
    lappend signals $pair
}
compare_ports $signals [design_ports signal]
finish spef
