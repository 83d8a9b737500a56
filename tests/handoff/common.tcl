set problems {}

proc problem {text} {
    lappend ::problems $text
    puts "problem: $text"
}

# the design's ports as {name direction} pairs, from the list written with
# the views; uses selects signal ports, supply ports or both
proc design_ports {uses} {
    set found {}
    set file [open $::env(CHECK_PORTS)]
    foreach line [split [read $file] \n] {
        if {[llength $line] == 3 && [lindex $line 2] in $uses} {
            lappend found [lrange $line 0 1]
        }
    }
    close $file
    if {![llength $found]} {
        error "no ports in $::env(CHECK_PORTS)"
    }
    return $found
}

# view holds {name direction} pairs read from the view
proc compare_ports {view expected} {
    set seen {}
    foreach pair $view {
        dict set seen [lindex $pair 0] [lindex $pair 1]
    }
    foreach pair $expected {
        lassign $pair name direction
        if {![dict exists $seen $name]} {
            problem "port $name is missing"
        } elseif {[dict get $seen $name] ne $direction} {
            problem "port $name is [dict get $seen $name], not $direction"
        }
        dict unset seen $name
    }
    foreach name [dict keys $seen] {
        problem "port $name is not a port of the design"
    }
    puts "ports: [llength $view] read, [llength $expected] expected"
}

proc finish {view} {
    if {[llength $::problems]} {
        puts "$view: [llength $::problems] problems"
        exit 1
    }
    puts "$view: no problems"
}

# ports of the linked design as {name direction} pairs, one for each bit
proc linked_ports {} {
    set found {}
    foreach port [get_ports *] {
        set direction [string map {bidirect inout} [get_property $port direction]]
        lappend found [list [get_full_name $port] $direction]
    }
    return $found
}

proc read_libraries {} {
    foreach library $::env(CHECK_LIBERTY) {
        read_liberty $library
    }
}
