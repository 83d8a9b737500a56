# Registers that the routed tree leaves more than XPIC_ECO_CLOCK_SKEW before
# the latest clk register get a buffer of their own for each leaf net, as the
# tree trim gives them at placement, sized so that they arrive nearest below
# that bound without passing the latest register. With the leaf buffers
# sized down the register skew grew from the tree stage to the routed
# database (r20: 0.246 to 0.293 ns), so the tree stage's trim alone does not
# hold the specification's 0.3 ns.
# the first size of equal cost is kept, so the small cells come first
set lift_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_2}
set lift_loop [loop_register_cells]

# leaves of registers that arrive after XPIC_ECO_CLOCK_LATEST take the next
# larger size where that makes those registers earlier by 5 ps or more, as
# the tree trim sizes them at placement: on the final database of run r21
# the latest register arrived at 1.853 ns, against the specification's 1.8 ns
set leaves [dict create]
foreach entry [clk_register_pins] {
    lassign $entry pin arrival name
    if {$arrival > $::env(XPIC_ECO_CLOCK_LATEST) && $name ni $lift_loop} {
        set leaf [[[sta::sta_to_db_pin $pin] getNet] getName]
        foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in {sg13g2_buf_4 sg13g2_buf_8}} {
                dict lappend leaves [[$iterm getInst] getName] $pin
            }
        }
    }
}
set raised 0
dict for {name group} $leaves {
    set leaf [[ord::get_db_block] findInst $name]
    set old [[$leaf getMaster] getName]
    set before [tcl::mathfunc::max {*}[lmap pin $group {get_property $pin arrival_max_rise}]]
    $leaf swapMaster [[ord::get_db] findMaster [expr {$old eq "sg13g2_buf_4" ? "sg13g2_buf_8" : "sg13g2_buf_16"}]]
    set after [tcl::mathfunc::max {*}[lmap pin $group {get_property $pin arrival_max_rise}]]
    if {$after > $before - 0.005} {
        $leaf swapMaster [[ord::get_db] findMaster $old]
    } else {
        incr raised
        puts [format "eco lift: %s %s to %s, %d registers from %.3f to %.3f ns" $name $old \
            [[$leaf getMaster] getName] [llength $group] $before $after]
    }
}
puts [format "eco lift: %d of %d leaves sized up for registers after %.3f ns" $raised [dict size $leaves] $::env(XPIC_ECO_CLOCK_LATEST)]

set pins [clk_register_pins]
set latest [tcl::mathfunc::max {*}[lmap entry $pins {lindex $entry 1}]]
set floor [expr {$latest - $::env(XPIC_ECO_CLOCK_SKEW)}]
set groups [dict create]
foreach entry $pins {
    lassign $entry pin arrival name
    if {$arrival < $floor && $name ni $lift_loop} {
        dict lappend groups [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
}

set lifted 0
dict for {net group} $groups {
    incr lifted
    set name eco_lift_$lifted
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $group -buffer_name $name -net_name ${name}_net
    # insert_buffer appends a number to both names, so the buffer is found
    # as the new driver of the registers
    set lift_net [[sta::sta_to_db_pin [lindex $group 0]] getNet]
    set inst ""
    foreach iterm [$lift_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
        }
    }
    if {[$lift_net getName] eq $net || $inst eq "" || [[$inst getMaster] getName] ne "sg13g2_buf_16"} {
        error "eco lift: no buffer was inserted ahead of [get_full_name [lindex $group 0]]"
    }
    $lift_net setSigType CLOCK
    set best ""
    foreach size $lift_sizes {
        $inst swapMaster [[ord::get_db] findMaster $size]
        set arrivals [lmap pin $group {get_property $pin arrival_max_rise}]
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set cost [expr {$high > $latest ? 1000 + $high - $latest : max(0, $floor - $low)}]
        if {$best eq "" || $cost < [lindex $best 0] - 0.001} {
            set best [list $cost $size $low $high]
        }
    }
    lassign $best cost size low high
    $inst swapMaster [[ord::get_db] findMaster $size]
    puts [format "eco lift: %d registers on %s behind %s, %.3f to %.3f ns" [llength $group] $net $size $low $high]
}
puts [format "eco lift: %d buffers for registers before %.3f ns (latest %.3f ns)" $lifted $floor $latest]
