# the tree builder can leave a clock net with more than the Liberty's fanout
# of 8 (clknet_0_aclk_regs had 16 with buffers 300 um apart), so each such
# net gets one level of buffers of its driver's size, each with at most 8 loads
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        } elseif {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {[llength $loads] <= 8 || $driver eq ""} {
        continue
    }
    set master [[$driver getInst] getMaster]
    set loads [lsort -integer -index 1 $loads]
    set groups [expr {int(ceil([llength $loads] / 8.0))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set index 0} {$index < $groups} {incr index} {
        set group [lrange $loads [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
        # the net is named apart from its buffer: Yosys, which reads the
        # netlist for sign-off's rtl and equivalence checks, refuses a cell
        # and a net of one name
        set name "[$net getName]_split_$index"
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        foreach load $group {
            [lindex $load 0] disconnect
            [lindex $load 0] connect $output
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    puts "clock fanout: [$net getName] had [llength $loads] loads, now $groups buffers of [$master getName]"
}
global_connect
detailed_placement
