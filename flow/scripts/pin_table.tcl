read_db $::env(XPIC_PIN_DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set run $::env(XPIC_PIN_RUN)
set output [file normalize [file join [file dirname [info script]] ../../doc/integration_pins.inc]]

proc microns {value} {
    return [format %.2f [ord::dbu_to_microns $value]]
}

# edge, layer and position along the edge of every pin shape, from the lower
# left corner of the die
set signals {}
set supplies {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend supplies [list [$bterm getName] $layer [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
                continue
            }
            if {[$box xMin] == [$die xMin]} {
                set edge West
            } elseif {[$box xMax] == [$die xMax]} {
                set edge East
            } elseif {[$box yMax] == [$die yMax]} {
                set edge North
            } elseif {[$box yMin] == [$die yMin]} {
                set edge South
            } else {
                error "pin [$bterm getName] is not on the die edge"
            }
            if {$edge in {West East}} {
                set position [expr {([$box yMin] + [$box yMax]) / 2}]
            } else {
                set position [expr {([$box xMin] + [$box xMax]) / 2}]
            }
            lappend signals [list [$bterm getName] [string tolower [$bterm getIoType]] $edge $layer $position]
        }
    }
}

# groups as the pin placement constrains them
set groups {
    {in_y_*} {in_y_*}
    {clk} {clk}
    {rst_n} {rst_n}
    {in_x_*} {in_x_*}
    {out_y_*} {out_y_*}
    {out_x_*} {out_x_*}
    {aclk, aresetn, s_axi_*, irq} {aclk aresetn s_axi_* irq}
    {scan_en, test_mode, scan_in, scan_out} {scan_en test_mode scan_in* scan_out*}
}

set file [open $output w]
puts $file ".. Written by flow/scripts/pin_table.tcl from [file tail $::env(XPIC_PIN_DATABASE)] of run $run. Write it again from the database rather than editing it."
puts $file ""

puts $file ".. list-table:: Signal pins by group, run $run"
puts $file "   :header-rows: 1"
puts $file "   :widths: 34 10 10 8 13 13 12"
puts $file ""
puts $file "   * - Group"
foreach heading {Edge Layer Pins {First (um)} {Last (um)} {Spacing (um)}} {
    puts $file "     - $heading"
}
foreach {label patterns} $groups {
    set members {}
    foreach signal $signals {
        foreach pattern $patterns {
            if {[string match $pattern [lindex $signal 0]]} {
                lappend members $signal
                break
            }
        }
    }
    if {![llength $members]} {
        error "no pin matches $label"
    }
    set members [lsort -integer -index 4 $members]
    set edges [lsort -unique [lmap member $members {lindex $member 2}]]
    set layers [lsort -unique [lmap member $members {lindex $member 3}]]
    set spacing ""
    for {set index 1} {$index < [llength $members]} {incr index} {
        set step [expr {[lindex $members $index 4] - [lindex $members [expr {$index - 1}] 4]}]
        if {$spacing eq "" || $step < $spacing} {
            set spacing $step
        }
    }
    puts $file "   * - ``[join $patterns {``, ``}]``"
    puts $file "     - [join $edges {, }]"
    puts $file "     - [join $layers {, }]"
    puts $file "     - [llength $members]"
    puts $file "     - [microns [lindex $members 0 4]]"
    puts $file "     - [microns [lindex $members end 4]]"
    puts $file [string trimright "     - [expr {$spacing eq {} ? {} : [microns $spacing]}]"]
}
puts $file ""

# supply pins, one row per net
puts $file ".. list-table:: Supply pins, run $run"
puts $file "   :header-rows: 1"
puts $file "   :widths: 10 14 8 14 14 14 26"
puts $file ""
puts $file "   * - Net"
foreach heading {Layer Straps {First x (um)} {Last x (um)} {Width (um)} {Extent in y (um)}} {
    puts $file "     - $heading"
}
foreach net {VDD VSS} {
    set straps [lsort -integer -index 2 [lsearch -all -inline -index 0 $supplies $net]]
    if {![llength $straps]} {
        error "no supply pin of $net"
    }
    set first [lindex $straps 0]
    set last [lindex $straps end]
    set bottom [tcl::mathfunc::min {*}[lmap strap $straps {lindex $strap 4}]]
    set top [tcl::mathfunc::max {*}[lmap strap $straps {lindex $strap 5}]]
    puts $file "   * - $net"
    puts $file "     - [join [lsort -unique [lmap strap $straps {lindex $strap 1}]] {, }]"
    puts $file "     - [llength $straps]"
    puts $file "     - [microns [expr {([lindex $first 2] + [lindex $first 3]) / 2}]]"
    puts $file "     - [microns [expr {([lindex $last 2] + [lindex $last 3]) / 2}]]"
    puts $file "     - [microns [expr {[lindex $first 3] - [lindex $first 2]}]]"
    puts $file "     - [microns $bottom] to [microns $top]"
}
puts $file ""

# every signal pin, edge by edge
puts $file ".. csv-table:: Signal pin positions, run $run"
puts $file "   :header: Edge, Layer, Position (um), Pin, Direction"
puts $file "   :widths: 12 12 16 40 20"
puts $file ""
foreach edge {West East North South} {
    foreach signal [lsort -integer -index 4 [lsearch -all -inline -index 2 $signals $edge]] {
        lassign $signal name direction edge layer position
        puts $file "   $edge, $layer, [microns $position], ``$name``, $direction"
    }
}
close $file

puts "pin table: [llength $signals] signal pins, [llength $supplies] supply straps, written to $output"
