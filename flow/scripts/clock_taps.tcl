# Procedures shared by the scripts that hang clock loads on the built tree
# (sram_clock.tcl, loop_branch.tcl, clock_trim.tcl). Hook scripts are sourced
# inside a procedure; procedures defined here are global all the same.

# true when only buffers lie between the clock port and this buffer
proc ungated {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set inst [net_driver $net]
        if {$inst eq "" || ![regexp {^sg13g2_buf} [[$inst getMaster] getName]]} {
            return 0
        }
    }
    return 0
}

# the instance that drives a net, or "" for a port or an undriven net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# the clock gate within the given number of levels above a clock input, or ""
proc gate_above {iterm levels} {
    for {set depth 0} {$depth < $levels} {incr depth} {
        set inst [net_driver [$iterm getNet]]
        if {$inst eq ""} {
            return ""
        }
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            return $inst
        }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# inputs on a net, antenna diodes aside
proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr loads
        }
    }
    return $loads
}

# taps of a clock: {net arrival x y} for each output net of a tree buffer that
# is fed from the port through buffers only, arrival at slow
proc clock_taps {block clock} {
    set taps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set inst [net_driver $net]
        if {$inst eq "" || ![regexp {^sg13g2_buf} [[$inst getMaster] getName]]} {
            continue
        }
        set driver [get_pins -quiet [$inst getName]/X]
        if {[llength $driver] == 1 && $clock in [lmap found [get_property $driver clocks] {get_name $found}] && [ungated $inst]} {
            lassign [[$inst findITerm X] getAvgXY] found x y
            lappend taps [list $net [get_property $driver arrival_max_rise] $x $y]
        }
    }
    return $taps
}

# removes the buffers that a move left without loads, from net upward, and
# returns the nets that went with them
proc prune_clock {net prefix} {
    set removed {}
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![regexp {^sg13g2_buf} [[$driver getMaster] getName]]} {
            break
        }
        set input [[$driver findITerm A] getNet]
        puts "$prefix: [$driver getName] lost its loads, removed"
        odb::dbInst_destroy $driver
        lappend removed $net
        odb::dbNet_destroy $net
        set net $input
    }
    return $removed
}
