# writes the place of every signal pin, one shape each, in database units
read_db $::env(XPIC_PIN_DATABASE)
set block [ord::get_db_block]
set lines {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes $box
        }
    }
    if {[llength $boxes] != 1} {
        error "pin list: [$bterm getName] has [llength $boxes] shapes"
    }
    set box [lindex $boxes 0]
    lappend lines [format "%s %s %d %d %d %d" [$bterm getName] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set file [open $::env(XPIC_PIN_LIST) w]
puts $file "# written by flow/scripts/pin_list.tcl from $::env(XPIC_PIN_SOURCE); write it again rather than editing it"
puts $file "# pin, layer, lower left and upper right corner in database units ([$block getDefUnits] per um)"
puts $file [join [lsort -dictionary $lines] \n]
close $file
puts "pin list: [llength $lines] signal pins written to $::env(XPIC_PIN_LIST)"
