# each sram clock pin moves to the tree net that reaches it about
# XPIC_SRAM_CLOCK_LEAD ahead of the mean register arrival at the slow corner;
# the tree builder balances macros with the registers and ignores pin latencies
set lead $::env(XPIC_SRAM_CLOCK_LEAD)
set block [ord::get_db_block]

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
        set inst ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
            }
        }
        if {$inst eq "" || ![regexp {^sg13g2_buf} [[$inst getMaster] getName]]} {
            return 0
        }
    }
    return 0
}

foreach clock {clk aclk} {
    set arrivals {}
    set sram_pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} {
            continue
        }
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
            lappend sram_pins $pin
        } else {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $lead}]

    # taps: tree buffer outputs on this clock, fed from the port through
    # buffers only, since a tap behind a clock gate would gate the sram
    set taps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal] && [regexp {^sg13g2_buf} [$master getName]]} {
                set driver [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                if {[llength $driver] == 1 && $clock in [lmap found [get_property $driver clocks] {get_name $found}] && [ungated [$iterm getInst]]} {
                    lassign [$iterm getAvgXY] found x y
                    lappend taps [list $net [get_property $driver arrival_max_rise] $x $y]
                }
            }
        }
    }

    if {[llength $sram_pins] && ![llength $taps]} {
        error "sram clock: no buffer on $clock is fed from the port through buffers only, so [join [lmap pin $sram_pins {get_full_name $pin}] {, }] cannot be tapped"
    }

    # nearest tap that drives up to 0.1 ns ahead of the target, leaving the wire to the pin
    set removed {}
    foreach pin $sram_pins {
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set best ""
        foreach tap $taps {
            lassign $tap net arrival x y
            if {$net in $removed || [llength [$net getITerms]] > 8} {
                continue
            }
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            set cost [expr {$arrival < $target - 0.1 || $arrival > $target ? 1e12 + abs($arrival - $target) * 1e6 : $distance}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $net $arrival $distance]
            }
        }
        if {$best eq ""} {
            error "sram clock: no ungated buffer on $clock with a free load is left for [get_full_name $pin]"
        }
        lassign $best cost net arrival distance
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        puts [format "sram clock %s on %s: tap %s, driver arrival %.3f ns for a target of %.3f ns, %.0f um away" \
            [get_full_name $pin] $clock [$net getName] $arrival $target [ord::dbu_to_microns $distance]]

        # drop the buffers that were left without loads
        while {$old ne "NULL" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
            set driver [[lindex [$old getITerms] 0] getInst]
            set input [[$driver findITerm A] getNet]
            puts "sram clock: [$driver getName] lost its loads, removed"
            odb::dbInst_destroy $driver
            lappend removed $old
            odb::dbNet_destroy $old
            set old $input
        }
    }
}
