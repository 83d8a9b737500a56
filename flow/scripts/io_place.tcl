# every signal pin takes the place, layer and shape of releases 1.1 and 1.2
# from XPIC_PIN_LIST, so that the abstract stays theirs. The list was
# written from the placement of commit 65846ab, where the pin placer put
# the groups on the edges that the floorplan gives them (check_floorplan.tcl
# holds every pin to its group's edge and range)
set block [ord::get_db_block]

set listed 0
set source [open $::env(XPIC_PIN_LIST)]
while {[gets $source line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line name layer x_low y_low x_high y_high
    if {[$block findBTerm $name] eq "NULL"} {
        error "io place: $name of $::env(XPIC_PIN_LIST) is no port"
    }
    set width [ord::dbu_to_microns [expr {$x_high - $x_low}]]
    set height [ord::dbu_to_microns [expr {$y_high - $y_low}]]
    set x [ord::dbu_to_microns [expr {($x_low + $x_high) / 2}]]
    set y [ord::dbu_to_microns [expr {($y_low + $y_high) / 2}]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr listed
}
close $source

set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signals
    }
}
if {$listed != $signals} {
    error "io place: $listed pins listed in $::env(XPIC_PIN_LIST), the design has $signals signal ports"
}
puts "io place: $listed pins placed from $::env(XPIC_PIN_LIST)"
