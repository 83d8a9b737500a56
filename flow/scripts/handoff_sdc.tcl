source $::env(XPIC_ROOT)/flow/scripts/handoff_load.tcl
handoff_load $::env(XPIC_STAGE) $::env(XPIC_CORNERS)

# the mode's SDC as sign-off reads it, written out with every reference pin
# and port resolved on the final netlist
set mode $::env(XPIC_MODE)
source $::env(XPIC_ROOT)/flow/xpic_$mode.sdc
set view $::env(XPIC_HANDOFF)/xpic_$mode.sdc
write_sdc -no_timestamp $view

# write_sdc drops the comments, so the view names its source
set file [open $view]
set text [read $file]
close $file
set file [open $view w]
puts $file "# mode $mode of xpic: flow/xpic_$mode.sdc as read on $::env(XPIC_STAGE), which gives the reason for every exception"
puts -nonewline $file $text
close $file

# worst and total negative slack at each corner, which the written SDC must
# give again on the hand-off netlist and SPEF
set timing [open $::env(XPIC_HANDOFF)/check/xpic_$mode.timing w]
foreach corner $::env(XPIC_CORNERS) {
    set scene [sta::find_scene $corner]
    set row [list $corner]
    foreach delay {max min} {
        lappend row [format %.4f [expr {[sta::worst_slack_scene $scene $delay] * 1e9}]]
        lappend row [format %.4f [expr {[sta::total_negative_slack_scene_cmd $scene $delay] * 1e9}]]
    }
    puts $timing $row
    puts "handoff: $mode at $corner, setup WNS and TNS [lrange $row 1 2], hold WNS and TNS [lrange $row 3 4] (ns)"
}
close $timing
