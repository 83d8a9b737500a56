read_db $::env(XPIC_SYNTH_ODB)
set block [ord::get_db_block]

set margin 30.24

# synthesized area, buffers aside
array set count {logic 0 flop 0 buffer 0 gate 0 macro 0}
array set area {logic 0 flop 0 buffer 0 gate 0 macro 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match sg13g2_buf_* $name]} {
        set kind buffer
    } elseif {[string match sg13g2_*slgcp* $name]} {
        set kind gate
    } elseif {[$master isSequential]} {
        set kind flop
    } else {
        set kind logic
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + [$master getWidth] * [$master getHeight] / 1e6}]
}
set cell_count [expr {$count(logic) + $count(flop) + $count(gate)}]
set cell_area [expr {$area(logic) + $area(flop) + $area(gate)}]

puts [format "%-28s %8s %12s" group cells "area (um2)"]
foreach kind {flop gate logic} label {flip-flops "clock gates" "other cells"} {
    puts [format "%-28s %8d %12.0f" $label $count($kind) $area($kind)]
}
puts [format "%-28s %8d %12.0f" "cells without buffers" $cell_count $cell_area]
puts [format "%-28s %8d %12.0f" "synthesis buffers (removed)" $count(buffer) $area(buffer)]
puts [format "%-28s %8d %12.0f" macros $count(macro) $area(macro)]

# outline, fixed at RTL freeze from the synthesis of that RTL (613,269 um2 of
# cells and 385,067 um2 of sram at 56%, die 1.4 times as wide as high); a
# later netlist only changes the utilization reported here
set die_width 1652.64
set die_height 1183.14
set core_width [expr {$die_width - 2.0 * $margin}]
set core_height [expr {$die_height - 2.0 * $margin}]
set used [expr {($cell_area + $area(macro)) / ($core_width * $core_height)}]

puts [format "die %.2f x %.2f um (ratio %.3f), core %.2f x %.2f um, margin %.2f um, utilization %.1f%%" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $margin [expr {100.0 * $used}]]

set out [open $::env(XPIC_OUTLINE) w]
puts $out "# written by flow/scripts/floorplan.tcl from the synthesized netlist"
puts $out [format "export DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts $out [format "export XPIC_CELL_AREA = %.0f" $cell_area]
puts $out [format "export XPIC_MACRO_AREA = %.0f" $area(macro)]
close $out
