# One clock branch for the loop's decision registers, equal by construction
# (specification, clock tree: the decision registers share the lowest tree
# level, fed from one branch).
#
# clone_gates.tcl gives the decision registers gate clones of their own, and
# the tree builder hangs each clone on a different leaf of the clk tree and
# balances them only coarsely against each other: in r11 the 180 registers
# sat on 32 leaves behind 8 clones, one of them a level deeper behind a
# balancing buffer, and spread over 0.108 ns. Here those clones and the
# buffers behind them are replaced by:
# - one gate clone at the centre of the registers;
# - behind it a tree of XPIC_LOOP_BRANCH_CELL at every level, with the
#   fanouts of XPIC_LOOP_BRANCH from the root down (their product is the
#   number of decision registers), each level's buffers at the centres of the
#   groups that they drive, the groups cut in halves along their longer side
#   with equal numbers of registers;
# - the gate fed from the ungated tree net, within XPIC_LOOP_TAP_REACH of it,
#   whose arrival puts the branch's mean arrival nearest to the mean of the
#   other clk registers; the root buffer's size (XPIC_LOOP_ROOT_CELLS) moves
#   the whole branch in finer steps. Both are judged at the slow corner with
#   placement parasitics.
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(XPIC_ROOT)/flow/scripts/clock_taps.tcl

set ::branch_fanouts $::env(XPIC_LOOP_BRANCH)
set ::branch_cell [$db findMaster $::env(XPIC_LOOP_BRANCH_CELL)]
if {$::branch_cell eq "NULL"} {
    error "loop branch: no cell $::env(XPIC_LOOP_BRANCH_CELL)"
}
set reach [ord::microns_to_dbu $::env(XPIC_LOOP_TAP_REACH)]

# the decision registers: clock pin, place
set registers {}
set names {}
foreach pattern $::env(XPIC_LOOP_REGISTERS) {
    foreach cell [get_cells -quiet $pattern] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isSequential]} {
            set sta_pin [get_pins -of_objects $cell -filter "direction == input && is_clock"]
            set pin [sta::sta_to_db_pin $sta_pin]
            lassign [$pin getAvgXY] found x y
            lappend registers [list $pin $x $y $sta_pin]
            lappend names [$inst getName]
        }
    }
}
set count [llength $registers]
if {!$count} {
    error "loop branch: no register matches XPIC_LOOP_REGISTERS"
}

# the gate clones above them; each must drive decision registers only
proc branch_gate {iterm} {
    return [gate_above $iterm 16]
}
# buffers, nets and register pins below a gate output; the tree builder's
# dummy loads (an inverter with its output open) count as buffers
proc branch_below {net} {
    set buffers {}
    set nets [list $net]
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {[regexp {^sg13g2_inv} [[$inst getMaster] getName]] && [$output getNet] eq "NULL"} {
            lappend buffers $inst
        } elseif {[regexp {^sg13g2_buf} [[$inst getMaster] getName]]} {
            lassign [branch_below [[$inst findITerm X] getNet]] more_buffers more_nets more_pins
            lappend buffers $inst {*}$more_buffers
            lappend nets {*}$more_nets
            lappend pins {*}$more_pins
        } else {
            lappend pins $iterm
        }
    }
    return [list $buffers $nets $pins]
}

set gates {}
foreach register $registers {
    set gate [branch_gate [lindex $register 0]]
    if {$gate eq ""} {
        error "loop branch: [[[lindex $register 0] getInst] getName] is not behind a clock gate"
    }
    if {$gate ni $gates} {
        lappend gates $gate
    }
}
set originals [lsort -unique [lmap gate $gates {regsub {_clone_[0-9]+$} [$gate getName] ""}]]
if {[llength $originals] != 1} {
    error "loop branch: the decision registers lie behind clones of [llength $originals] gates: $originals"
}
foreach gate $gates {
    lassign [branch_below [[$gate findITerm GCLK] getNet]] buffers nets pins
    foreach pin $pins {
        if {[[$pin getInst] getName] ni $names} {
            error "loop branch: gate [$gate getName] also clocks [[$pin getInst] getName]"
        }
    }
}

if {[tcl::mathop::* {*}$::branch_fanouts] != $count} {
    error "loop branch: fanouts $::branch_fanouts do not give $count registers"
}

# centre of a list of {iterm x y ...}
proc branch_centre {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
lassign [branch_centre $registers] centre_x centre_y

# the clone nearest the centre stays; the others and every buffer behind any
# of them go, and the tree buffers that fed only them go too
set keep ""
foreach gate $gates {
    lassign [$gate getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$keep eq "" || $distance < [lindex $keep 1]} {
        set keep [list $gate $distance]
    }
}
set keep [lindex $keep 0]
set removed_buffers 0
set pruned 0
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    lassign [branch_below $output] buffers nets pins
    foreach pin $pins {
        $pin disconnect
    }
    foreach buffer $buffers {
        odb::dbInst_destroy $buffer
        incr removed_buffers
    }
    foreach net [lrange $nets 1 end] {
        odb::dbNet_destroy $net
    }
    if {$gate ne $keep} {
        set input [[$gate findITerm CLK] getNet]
        odb::dbInst_destroy $gate
        odb::dbNet_destroy $output
        incr pruned [llength [prune_clock $input "loop branch"]]
    }
}
puts [format "loop branch: %d registers behind %d clones of %s; kept %s, removed %d clones, %d branch buffers and dummy loads, and %d tree buffers left without loads" \
    $count [llength $gates] [lindex $originals 0] [$keep getName] [expr {[llength $gates] - 1}] $removed_buffers $pruned]

# halves a list of {iterm x y ...} along its longer side into parts equal groups
proc branch_split {items parts} {
    if {$parts == 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set first [expr {$parts / 2}]
    set size [expr {[llength $items] * $first / $parts}]
    return [concat [branch_split [lrange $sorted 0 [expr {$size - 1}]] $first] \
        [branch_split [lrange $sorted $size end] [expr {$parts - $first}]]]
}

# one buffer at the centre of its registers, driving the groups below it
set ::branch_levels {}
proc branch_build {block items fanouts input name} {
    lassign [branch_centre $items] x y
    set buffer [odb::dbInst_create $block $::branch_cell $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set level [expr {[llength $::branch_fanouts] - [llength $fanouts]}]
    dict lappend ::branch_levels $level $buffer
    if {[llength $fanouts] == 1} {
        foreach item $items {
            [lindex $item 0] connect $output
        }
        return $buffer
    }
    set index 0
    foreach group [branch_split $items [lindex $fanouts 0]] {
        branch_build $block $group [lrange $fanouts 1 end] $output ${name}_$index
        incr index
    }
    return $buffer
}
set gate_output [[$keep findITerm GCLK] getNet]
$keep setLocation $centre_x $centre_y
set root [branch_build $block $registers $::branch_fanouts $gate_output loop_branch]
dict for {level buffers} $::branch_levels {
    set loads [lmap buffer $buffers {net_loads [[$buffer findITerm X] getNet]}]
    puts [format "loop branch: level %d, %d %s, %s loads each" $level [llength $buffers] \
        [$::branch_cell getName] [join [lsort -unique -integer $loads] " or "]]
}
estimate_parasitics -placement

# the mean arrival at slow of the other clk registers is the target
set others {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {"clk" ni [lmap found [get_property $pin clocks] {get_name $found}]} {
        continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock] && [$inst getName] ni $names} {
        lappend others $pin
    }
}
set arrivals [lmap pin $others {get_property $pin arrival_max_rise}]
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set sta_pins [lmap register $registers {lindex $register 3}]
proc branch_summary {pins} {
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
proc tap_arrival {net} {
    set inst [net_driver $net]
    return [get_property [get_pins [$inst getName]/X] arrival_max_rise]
}

# the branch's delay from its tap on the kept clone's old net predicts each
# tap; the twelve nearest predictions are then timed with each root size
set clk_pin [$keep findITerm CLK]
set old [$clk_pin getNet]
lassign [branch_summary $sta_pins] mean low high
set delay [expr {$mean - [tap_arrival $old]}]
puts [format "loop branch: on the old tap %s, arrival %.3f to %.3f ns (mean %.3f), others' mean %.3f ns" \
    [$old getName] $low $high $mean $target]
set candidates {}
foreach tap [clock_taps $block clk] {
    lassign $tap net arrival x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {($net eq $old || [net_loads $net] < 8) && $distance <= $reach} {
        lappend candidates [list [expr {abs($arrival + $delay - $target)}] $net $distance]
    }
}
if {![llength $candidates]} {
    error "loop branch: no ungated clk net with a free load lies within $::env(XPIC_LOOP_TAP_REACH) um of the branch"
}
set best ""
foreach candidate [lrange [lsort -real -index 0 $candidates] 0 11] {
    lassign $candidate predicted net distance
    $clk_pin disconnect
    $clk_pin connect $net
    foreach size $::env(XPIC_LOOP_ROOT_CELLS) {
        $root swapMaster [$db findMaster $size]
        estimate_parasitics -placement
        lassign [branch_summary $sta_pins] mean low high
        set cost [expr {abs($mean - $target)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net $size $distance]
        }
    }
}
lassign $best cost net size distance
$clk_pin disconnect
$clk_pin connect $net
$root swapMaster [$db findMaster $size]
if {$net ne $old} {
    prune_clock $old "loop branch"
}
estimate_parasitics -placement
lassign [branch_summary $sta_pins] mean low high
puts [format "loop branch: tap %s (driver arrival %.3f ns, %.0f um from the centre), root %s" \
    [$net getName] [tap_arrival $net] [ord::dbu_to_microns $distance] $size]
puts [format "loop branch: arrival %.3f to %.3f ns, skew %.3f ns, mean %.3f ns for a target of %.3f ns" \
    $low $high [expr {$high - $low}] $mean $target]
