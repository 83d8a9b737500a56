# Trims the clk tree after it is built, toward the specification's targets
# for register skew and for skew among the loop's decision registers, which
# the tree builder misses (run r11: 0.327 and 0.108 ns at slow).
#
# On r11 the spread comes from a few ungated registers one tree level above
# the rest, and among the decision registers from 32 leaf nets behind
# different gate clones. Sizing leaf drivers moves their sibling leaves too,
# so each lift here is a buffer of its own in front of the registers:
# - every register that arrives more than SKEW before the latest register
#   gets one per leaf net, sized to lift it past that bound without passing
#   the latest register;
# - every leaf net of decision registers gets one, each sized to arrive as
#   close as it can below the latest of them, so that they spread less.
# XPIC_CLOCK_TRIM = "SKEW LOOP" in ns at slow with placement parasitics.
set block [ord::get_db_block]
lassign $::env(XPIC_CLOCK_TRIM) skew_target loop_target
# hook scripts are sourced inside a procedure, so the list is global by name
set ::trim_sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}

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
    return [list $low $high $loop_low $loop_high]
}

# a buffer between the leaf net and these pins; returns its instance
proc trim_buffer {pins name} {
    set before [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -buffer_name $name -net_name ${name}_net
    set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    set inst ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
        }
    }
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

lassign [trim_report before $loop_cells] low high loop_low loop_high
set added 0

# early registers outside the loop
set floor [expr {$high - $skew_target}]
set groups {}
foreach entry [trim_pins $loop_cells] {
    lassign $entry pin is_loop
    if {!$is_loop && [get_property $pin arrival_max_rise] < $floor} {
        dict lappend groups [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
}
dict for {name pins} $groups {
    set inst [trim_buffer $pins trim_clk]
    incr added
    puts "clock trim: [llength $pins] early registers on $name: [trim_size $inst $pins $floor $high]"
}

# every leaf of the decision registers, sized toward the latest of them
set groups {}
foreach entry [trim_pins $loop_cells] {
    lassign $entry pin is_loop
    if {$is_loop} {
        dict lappend groups [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
}
set buffers {}
dict for {name pins} $groups {
    lappend buffers [trim_buffer $pins trim_loop] $pins
    incr added
}
set target 0
foreach {inst pins} $buffers {
    set target [expr {max($target, [lindex [trim_spread $pins] 1])}]
}
foreach {inst pins} $buffers {
    puts "clock trim: decision leaf [$inst getName]: [trim_size $inst $pins [expr {$target - $loop_target}] [expr {$target + 0.01}]]"
}

trim_report "after $added buffers" $loop_cells
