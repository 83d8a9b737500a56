# Trims the clk tree after the tree builder and the loop branch, toward the
# specification's register skew target, which the tree builder misses (r11:
# 0.327 ns at slow). On r11 the spread came from both ends:
# - late: gate clones hung a level below the others, behind balancing
#   buffers of the tree builder (u_lms/u_symbol_gate/u_cell_clone_8, 18
#   registers, behind two);
# - early: 9 ungated registers hung on leaves of the register tree, a level
#   above the other registers.
# So, with XPIC_CLOCK_SKEW in ns at slow with placement parasitics:
# 1. while the latest register outside the loop branch lies behind a gate
#    clone whose clock net is driven by a tree buffer, the clone moves to the
#    net ahead of that buffer, if it has a free load and the move leaves the
#    clone's registers within the skew of the latest of the rest; a buffer
#    left without loads goes;
# 2. every register that still arrives more than the skew before the latest
#    gets a buffer of its own for each leaf net (run r12), sized to lift it
#    past that bound without passing the latest register. buf_1 is not used,
#    to keep the clock pin slew near the tree's.
# The loop's decision registers are left to loop_branch.tcl.
set block [ord::get_db_block]
set skew_target $::env(XPIC_CLOCK_SKEW)
source $::env(XPIC_ROOT)/flow/scripts/clock_taps.tcl
# hook scripts are sourced inside a procedure, so the list is global by name
set ::trim_sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}

set loop_cells {}
foreach pattern $::env(XPIC_LOOP_REGISTERS) {
    foreach cell [get_cells -quiet $pattern] {
        if {[[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
            lappend loop_cells [get_full_name $cell]
        }
    }
}
if {![llength $loop_cells]} {
    error "clock trim: no register matches XPIC_LOOP_REGISTERS"
}

# clock pins of the clk registers, SRAMs aside, each with its loop flag
proc trim_pins {loop_cells} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        if {"clk" ni [lmap found [get_property $pin clocks] {get_name $found}]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            continue
        }
        lappend pins [list $pin [expr {[get_full_name $cell] in $loop_cells}]]
    }
    return $pins
}
proc trim_spread {pins} {
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
proc trim_report {when loop_cells} {
    set pins [trim_pins $loop_cells]
    lassign [trim_spread [lmap entry $pins {lindex $entry 0}]] low high
    lassign [trim_spread [lmap entry [lsearch -all -inline -index 1 $pins 1] {lindex $entry 0}]] loop_low loop_high
    puts [format "clock trim: %s, register skew %.3f ns (%.3f to %.3f), loop register skew %.3f ns (%.3f to %.3f)" \
        $when [expr {$high - $low}] $low $high [expr {$loop_high - $loop_low}] $loop_low $loop_high]
    return [list $low $high]
}

# the gate clone within two levels above a register's clock pin, or ""
proc trim_gate {pin} {
    return [gate_above [sta::sta_to_db_pin $pin] 3]
}

lassign [trim_report before $loop_cells] low high
set moved 0
for {set round 0} {$round < 16} {incr round} {
    # the latest register outside the loop, and the latest of the rest
    set pins [lsearch -all -inline -index 1 [trim_pins $loop_cells] 0]
    set latest [lindex [lsort -real -decreasing -index 1 [lmap entry $pins {
        list [lindex $entry 0] [get_property [lindex $entry 0] arrival_max_rise]}]] 0]
    set gate [trim_gate [lindex $latest 0]]
    if {$gate eq ""} {
        break
    }
    set net [[$gate findITerm CLK] getNet]
    set buffer [net_driver $net]
    if {$buffer eq "" || ![regexp {^sg13g2_buf} [[$buffer getMaster] getName]]} {
        break
    }
    set input [[$buffer findITerm A] getNet]
    if {[net_loads $input] >= 8} {
        break
    }
    # the clone's registers, and how far the move lifts them
    set group {}
    set rest {}
    foreach entry $pins {
        if {[trim_gate [lindex $entry 0]] eq $gate} {
            lappend group [lindex $entry 0]
        } else {
            lappend rest [lindex $entry 0]
        }
    }
    set step [expr {[get_property [get_pins [$buffer getName]/X] arrival_max_rise]
        - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
    lassign [trim_spread $group] group_low group_high
    lassign [trim_spread $rest] rest_low rest_high
    if {$group_low - $step < $rest_high - $skew_target} {
        break
    }
    set clk [$gate findITerm CLK]
    set buffer_name [$buffer getName]
    $clk disconnect
    $clk connect $input
    prune_clock $net "clock trim"
    estimate_parasitics -placement
    incr moved
    puts [format "clock trim: %s moved ahead of %s, %d registers from %.3f to %.3f ns" [$gate getName] \
        $buffer_name [llength $group] $group_high [lindex [trim_spread $group] 1]]
}
lassign [trim_report "after $moved gate moves" $loop_cells] low high

# a buffer between the leaf net and these pins; returns its instance
proc trim_buffer {pins name} {
    set before [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -buffer_name $name -net_name ${name}_net
    set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    set inst [net_driver $net]
    if {$net eq $before || $inst eq "" || [[$inst getMaster] getName] ne "sg13g2_buf_16"} {
        error "clock trim: no buffer was inserted ahead of [get_full_name [lindex $pins 0]]"
    }
    $net setSigType CLOCK
    return $inst
}

# the size whose arrivals fall nearest below the bound, none past the limit
proc trim_size {inst pins floor limit} {
    set best ""
    foreach size $::trim_sizes {
        $inst swapMaster [[ord::get_db] findMaster $size]
        lassign [trim_spread $pins] low high
        set cost [expr {$high > $limit ? 1000 + $high - $limit : max(0, $floor - $low)}]
        if {$best eq "" || $cost < [lindex $best 0] - 0.001} {
            set best [list $cost $size]
        }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    lassign [trim_spread $pins] low high
    return [format "%s, %.3f to %.3f ns" [lindex $best 1] $low $high]
}

# early registers outside the loop
set floor [expr {$high - $skew_target}]
set groups {}
foreach entry [trim_pins $loop_cells] {
    lassign $entry pin is_loop
    if {!$is_loop && [get_property $pin arrival_max_rise] < $floor} {
        dict lappend groups [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
}
set added 0
dict for {name pins} $groups {
    set inst [trim_buffer $pins trim_clk]
    incr added
    puts "clock trim: [llength $pins] early registers on $name: [trim_size $inst $pins $floor $high]"
}

trim_report "after $added lift buffers" $loop_cells
