# Trims the clk tree after the tree builder and the loop branch, toward the
# specification's register skew target, which the tree builder misses (r11:
# 0.327 ns at slow). On r11 the spread came from both ends:
# - late: gate clones hung a level below the others, behind balancing
#   buffers of the tree builder (u_lms/u_symbol_gate/u_cell_clone_8, 18
#   registers, behind two);
# - early: 9 ungated registers hung on leaves of the register tree, a level
#   above the other registers.
# So, with XPIC_CLOCK_SKEW in ns at slow with placement parasitics:
# 1. while the latest register outside the loop branch can be lifted, one
#    cell on its clock path moves from the net of the tree buffer that drives
#    it to the net ahead of that buffer, if that net has a free load and is
#    not the port's, if no SRAM clock pin or decision register lies below
#    the cell, and if the move leaves the cell's registers within the skew of
#    the latest of the rest. The gate clone on the path is tried first, then
#    the cells above it, then those below it. A move that makes the latest
#    register later is undone; a buffer left without loads goes. On the
#    tree of the first release 2.0 candidate (run r21) the latest registers,
#    1.893 ns, hung behind a balancing buffer whose input net was full, so a
#    move of their gate clones alone stopped there;
# 2. the leaf buffers of registers that arrive after XPIC_CLOCK_LATEST
#    (insertion delay bound at slow with placement parasitics, below the
#    specification's 1.8 ns for the change after routing) take the next
#    larger size where that makes their registers earlier;
# 3. every register that still arrives more than the skew before the latest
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

# the cells on a register's clock path, from the one that drives its clock
# pin up to the port
proc trim_path {pin} {
    set path {}
    set iterm [sta::sta_to_db_pin $pin]
    for {set depth 0} {$depth < 32} {incr depth} {
        set inst [net_driver [$iterm getNet]]
        if {$inst eq ""} {
            break
        }
        set iterm [$inst findITerm [trim_input $inst]]
        if {$iterm eq "NULL"} {
            break
        }
        lappend path $inst
    }
    return $path
}
proc trim_input {inst} {
    return [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
}
proc trim_output {inst} {
    return [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]
}

# true when a macro clock pin or a loop register lies below this tree cell
proc trim_holds_fixed {inst loop_cells} {
    set net [[$inst findITerm [trim_output $inst]] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || [[$load getMaster] getName] eq "sg13g2_antennanp"} {
            continue
        }
        if {[[$load getMaster] isBlock] || [$load getName] in $loop_cells} {
            return 1
        }
        if {([regexp {^sg13g2_buf} [[$load getMaster] getName]] || [[$load getMaster] getName] eq "sg13g2_slgcp_1")
            && [trim_holds_fixed $load $loop_cells]} {
            return 1
        }
    }
    return 0
}

lassign [trim_report before $loop_cells] low high
set moved 0
set refused {}
for {set round 0} {$round < 48} {incr round} {
    # the latest register outside the loop, and its clock path
    set pins [lsearch -all -inline -index 1 [trim_pins $loop_cells] 0]
    set arrivals [lsort -real -decreasing -index 1 [lmap entry $pins {
        list [lindex $entry 0] [get_property [lindex $entry 0] arrival_max_rise]}]]
    lassign [lindex $arrivals 0] latest_pin latest
    set path [trim_path $latest_pin]
    set paths [dict create]
    foreach entry $pins {
        dict set paths [get_full_name [lindex $entry 0]] [trim_path [lindex $entry 0]]
    }
    # the cells that may move: the gate clone on the path first, then the
    # cells above it toward the root, then those below it
    set gate_index [lsearch -exact [lmap inst $path {[$inst getMaster] getName}] sg13g2_slgcp_1]
    if {$gate_index < 0} {
        set order [lrange $path 0 end-1]
    } else {
        set order [concat [lrange $path $gate_index end-1] [lreverse [lrange $path 0 [expr {$gate_index - 1}]]]]
    }
    set choice ""
    foreach inst $order {
        set driver [net_driver [[$inst findITerm [trim_input $inst]] getNet]]
        if {[$inst getName] in $refused || $driver eq "" || ![regexp {^sg13g2_buf} [[$driver getMaster] getName]]} {
            continue
        }
        set input [[$driver findITerm A] getNet]
        if {[llength [$input getBTerms]] || [net_loads $input] >= 8 || [trim_holds_fixed $inst $loop_cells]} {
            continue
        }
        # the cell's registers, and how far the move lifts them
        set group {}
        set rest {}
        foreach entry $pins {
            if {$inst in [dict get $paths [get_full_name [lindex $entry 0]]]} {
                lappend group [lindex $entry 0]
            } else {
                lappend rest [lindex $entry 0]
            }
        }
        set step [expr {[get_property [get_pins [$driver getName]/X] arrival_max_rise]
            - [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
        lassign [trim_spread $group] group_low group_high
        lassign [trim_spread $rest] rest_low rest_high
        if {$group_low - $step >= $rest_high - $skew_target} {
            set choice [list $inst $driver $input $group $rest_high]
            break
        }
    }
    if {$choice eq ""} {
        break
    }
    lassign $choice inst driver input group rest_high
    set iterm [$inst findITerm [trim_input $inst]]
    set net [$iterm getNet]
    set driver_name [$driver getName]
    $iterm disconnect
    $iterm connect $input
    estimate_parasitics -placement
    # kept only if the registers of the rest do not arrive later than before
    # and the lifted ones stay within the skew of the latest
    set after [lmap entry $pins {get_property [lindex $entry 0] arrival_max_rise}]
    lassign [trim_spread $group] group_low group_high
    if {[tcl::mathfunc::max {*}$after] > $latest + 0.001 || $group_low < [tcl::mathfunc::max {*}$after] - $skew_target} {
        $iterm disconnect
        $iterm connect $net
        estimate_parasitics -placement
        lappend refused [$inst getName]
        puts [format "clock trim: %s ahead of %s refused, latest %.3f ns, lifted from %.3f ns" [$inst getName] \
            $driver_name [tcl::mathfunc::max {*}$after] $group_low]
        continue
    }
    prune_clock $net "clock trim"
    estimate_parasitics -placement
    incr moved
    puts [format "clock trim: %s moved ahead of %s, %d registers from %.3f to %.3f ns, latest %.3f ns" [$inst getName] \
        $driver_name [llength $group] $latest $group_high [tcl::mathfunc::max {*}$after]]
}
lassign [trim_report "after $moved moves" $loop_cells] low high

# leaves of the registers that still arrive after XPIC_CLOCK_LATEST take the
# next larger size where that makes those registers earlier by 5 ps or more
set raised 0
for {set round 0} {$round < 2} {incr round} {
    set leaves [dict create]
    foreach entry [trim_pins $loop_cells] {
        lassign $entry pin is_loop
        if {!$is_loop && [get_property $pin arrival_max_rise] > $::env(XPIC_CLOCK_LATEST)} {
            set leaf [net_driver [[sta::sta_to_db_pin $pin] getNet]]
            if {$leaf ne "" && [[$leaf getMaster] getName] in {sg13g2_buf_4 sg13g2_buf_8}} {
                dict lappend leaves [$leaf getName] $pin
            }
        }
    }
    dict for {name pins} $leaves {
        set leaf [$block findInst $name]
        set old [[$leaf getMaster] getName]
        set before [lindex [trim_spread $pins] 1]
        $leaf swapMaster [[ord::get_db] findMaster [expr {$old eq "sg13g2_buf_4" ? "sg13g2_buf_8" : "sg13g2_buf_16"}]]
        if {[lindex [trim_spread $pins] 1] > $before - 0.005} {
            $leaf swapMaster [[ord::get_db] findMaster $old]
        } else {
            incr raised
        }
    }
    estimate_parasitics -placement
}
lassign [trim_report "after $raised leaves sized up for registers after $::env(XPIC_CLOCK_LATEST) ns" $loop_cells] low high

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
