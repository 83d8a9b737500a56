# a chip of one instance of the model, linked in sta, from {name direction}
# pairs of the block's signal ports
proc link_chip {ports} {
    set buses {}
    foreach pair $ports {
        lassign $pair name direction
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
        } else {
            dict set buses $name {}
        }
        dict set directions [regsub {\[\d+\]$} $name ""] $direction
    }
    set declarations {}
    set connections {}
    dict for {base bits} $buses {
        set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
        lappend declarations "  [dict get $directions $base] $range$base;"
        lappend connections ".$base\($base\)"
    }
    set wrapper [file tempfile netlist .v]
    puts $wrapper "module xpic_chip ([join [dict keys $buses] {, }]);"
    puts $wrapper [join $declarations \n]
    puts $wrapper "  xpic u_xpic ([join $connections {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $netlist
    link_design xpic_chip
    file delete $netlist
}

# classes of input for the drivers, and the driving cells of a driver point,
# which names one cell for each class in this order
set input_classes {data axi clk aclk}

proc input_class {name} {
    switch -glob -- $name {
        clk {return clk}
        aclk {return aclk}
        s_axi_* {return axi}
        default {return data}
    }
}

proc set_drivers {point} {
    foreach port [get_ports -filter "direction == input" *] {
        set cell [lindex $point [lsearch $::input_classes [input_class [get_full_name $port]]]]
        set_driving_cell -lib_cell $cell -pin X $port
    }
}

proc point_name {point} {
    return [join [lmap cell $point {string map {sg13g2_ ""} $cell}] /]
}
