# A buffer at the clk pin. The pin lies on the left edge of the die (the pin
# table of releases 1.1 and 1.2), and the tree builder puts its root buffer
# at the centre of the sinks, 886 um away, so that the chip's driver drove
# that wire alone: 0.575 ns from the pin to the root buffer's output at slow
# with placement parasitics on the tree of the first release 2.0 candidate
# (run r21). An sg13g2_buf_16 inside the core at the pin takes the wire over,
# and every clk sink arrives earlier by the same amount (0.04 ns there). The
# chip's driver then sees one buffer input a few microns away.
set block [ord::get_db_block]
set bterm [$block findBTerm clk]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock port: no clk port or no net on it"
}
set net [$bterm getNet]
set loads {}
foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
}
if {![llength $loads]} {
    error "clock port: the clk port drives nothing"
}
# the pin's centre, moved 2 um into the core
set core [$block getCoreArea]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set x [expr {min(max($x, [$core xMin] + 2000), [$core xMax] - 2000) / 1000.0}]
set y [expr {min(max($y, [$core yMin] + 2000), [$core yMax] - 2000) / 1000.0}]
insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] -load_pins $loads \
    -location [list $x $y] -buffer_name clk_port_buf -net_name clk_port_net
# insert_buffer appends a number to both names, so the buffer is found as the
# one load of the port net
set inst ""
foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
    }
}
if {[llength [$net getITerms]] != 1 || $inst eq "" || [[$inst getMaster] getName] ne "sg13g2_buf_16"} {
    error "clock port: no buffer was inserted at the clk pin"
}
[[$inst findITerm X] getNet] setSigType CLOCK
puts [format "clock port: %s at (%.1f, %.1f) um drives %d loads of the clk pin" [$inst getName] $x $y [llength $loads]]
