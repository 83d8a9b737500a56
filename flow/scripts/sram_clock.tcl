# each sram clock pin moves to the tree net that reaches it about
# XPIC_SRAM_CLOCK_LEAD ahead of the mean register arrival at the slow corner;
# the tree builder balances macros with the registers and ignores pin latencies
set lead $::env(XPIC_SRAM_CLOCK_LEAD)
set block [ord::get_db_block]

source $::env(XPIC_ROOT)/flow/scripts/clock_taps.tcl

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
    set taps [clock_taps $block $clock]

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
        lappend removed {*}[prune_clock $old "sram clock"]
    }
}
