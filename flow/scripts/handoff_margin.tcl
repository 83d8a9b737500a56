set handoff $::env(XPIC_HANDOFF)
set corner $::env(XPIC_CORNER)
set raw $handoff/check/xpic_${corner}_raw.lib
set model $handoff/xpic_$corner.lib
foreach library $::env(XPIC_LIBERTY) {
    read_liberty $library
}
read_liberty $raw

# a chip of one instance of the model
set ports {}
set file [open $handoff/check/xpic.ports]
foreach line [split [read $file] \n] {
    if {[lindex $line 2] eq "signal"} {
        lappend ports [lrange $line 0 1]
    }
}
close $file
source [file dirname [info script]]/handoff_chip.tcl
link_chip $ports

# the block's own timing at each driver point
set block {}
set file [open $handoff/check/xpic_$corner.block]
foreach row [split [string trim [read $file]] \n] {
    if {[llength $row] != 9} {
        error "no driver point and slack of each data edge in the block table: $row"
    }
    dict set block [lindex $row 0] [lindex $row 1] [lrange $row 2 end]
}
close $file
set arrivals {}
set file [open $handoff/check/xpic_$corner.clocks]
foreach row [split [string trim [read $file]] \n] {
    if {[llength $row] != 3} {
        error "no driver point, clock and arrival in the clock table: $row"
    }
    dict set arrivals {*}$row
}
close $file

# the hand-off SDC applied at the chip. The reference pins of its port
# budgets lie inside the block, so there each budget counts from the mean
# clock arrival at the block's registers, as Integration, "Port timing" sets
# it, and that arrival moves with the driver of the clock pin
set file [open $handoff/xpic_func.sdc]
set text [read $file]
close $file
set own {}
set budgets {}
set drivers {}
set constraints [file tempfile sdc .sdc]
foreach line [split $text \n] {
    if {[string match "current_design *" $line]} {
        continue
    }
    set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*) -reference_pin \[get_pins \{[^\}]*\}\](.*\[get_ports \{(\S+)\}\])$}
    if {[regexp $pattern $line -> kind value clock options ports port]} {
        lappend budgets [list $kind $value $clock $options $ports]
        dict lappend own $port $clock
        continue
    } elseif {[string match "*-reference_pin*" $line]} {
        error "a port budget of another form: $line"
    }
    regexp {^set_driving_cell -lib_cell (\S+) } $line -> cell
    if {[info exists cell]} {
        dict set drivers $cell 1
        unset cell
    }
    puts $constraints $line
}
close $constraints
read_sdc $sdc
file delete $sdc

# the sign-off's drivers, one cell on every input
if {[dict size $drivers] != 1} {
    error "the hand-off SDC names [dict size $drivers] driving cells, not one: [dict keys $drivers]"
}
set signoff [lrepeat 4 [dict keys $drivers]]
if {![dict exists $block $signoff]} {
    error "the block table has no timing at the sign-off's drivers [point_name $signoff]"
}
dict for {point rows} $block {
    if {[lsort [dict keys $rows]] ne [lsort [dict keys [dict get $block $signoff]]]} {
        error "the block table has other ports at [point_name $point] than at the sign-off's drivers"
    }
}

# the chip's derate, which reaches the model's delay arcs but not its
# constraint arcs
foreach side {early late} {
    if {![regexp "set_timing_derate (?:-cell_delay )?-$side (\\S+)" $text -> $side]} {
        error "no $side cell derate in the hand-off SDC"
    }
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_full_name $source] [get_full_name $clock]
    }
}

# the model's slack on paths that start and end on one clock, for a rising
# or a falling data edge (end is -rise_from, -fall_to and so on)
proc port_slack {port end delay} {
    foreach path [find_timing_paths -path_delay $delay $end $port -group_path_count 20 -sort_by_slack] {
        set clock [get_full_name [get_property $path endpoint_clock]]
        if {[get_full_name [get_property $path startpoint_clock]] eq $clock} {
            return [get_property $path slack]
        }
    }
    return -
}

proc rounded {value} {
    set value [expr {$value * 1e5}]
    return [expr {($value > 0 ? ceil($value - 1e-6) : floor($value + 1e-6)) / 1e5}]
}

# the model's excess slack over the block's at each driver point, for each
# port, check and data edge
set excess {}
dict for {point rows} $block {
    if {![dict exists $arrivals $point clk] || ![dict exists $arrivals $point aclk]} {
        error "no clock arrivals at the driver point [point_name $point]"
    }
    set_drivers $point

    # a budget given again with -add_delay and the same clock keeps the
    # larger delay of the two, so the previous point's budgets are unset first
    set constraints [file tempfile sdc .sdc]
    foreach budget $budgets {
        lassign $budget kind value clock options ports
        puts $constraints [format {unset_%s_delay -clock [get_clocks {%s}]%s} $kind $clock $ports]
    }
    foreach budget $budgets {
        lassign $budget kind value clock options ports
        set arrival [dict get $arrivals $point $clock]
        set value [expr {$kind eq "input" ? $value + $arrival : $value - $arrival}]
        puts $constraints [format {set_%s_delay %.4f -clock [get_clocks {%s}]%s%s} $kind $value $clock $options $ports]
    }
    close $constraints
    read_sdc $sdc
    file delete $sdc

    dict for {name row} $rows {
        lassign $row direction block_setup block_hold
        set port [get_ports -quiet $name]
        if {![llength $port]} {
            error "port $name of the block is not a pin of the model"
        }
        set end [expr {$direction eq "input" ? "from" : "to"}]
        dict set directions $name $direction
        foreach edge {rise fall} setup [lrange $row 3 4] hold [lrange $row 5 6] {
            if {$setup eq "-"} {
                set setup $block_setup
            }
            if {$hold eq "-"} {
                set hold $block_hold
            }
            foreach check {setup hold} delay {max min} figure [list $setup $hold] {
                set slack [port_slack $port -${edge}_$end $delay]
                set difference [expr {$slack eq "-" || $figure eq "-" ? -1e9 : $slack - $figure}]
                dict set excess $name $edge $check $point $difference
            }
        }
    }
}

# shifts of the arcs for each port, check and data edge, from the largest
# excess over the driver points, and from that at the sign-off's drivers
# alone for comparison. A constraint arc moves the slack at the chip one for
# one, and a clock to output arc moves it by the chip's derate (late for
# setup, early for hold)
proc shift {name edge excess points} {
    set setup [tcl::mathfunc::max {*}[lmap point $points {dict get $excess setup $point}]]
    set hold [tcl::mathfunc::max {*}[lmap point $points {dict get $excess hold $point}]]
    if {[dict get $::directions $name] eq "input"} {
        return [list setup [rounded [expr {max($setup, 0.0)}]] hold [rounded [expr {max($hold, 0.0)}]]]
    }
    set lowest [expr {$setup / $::late}]
    set highest [expr {-$hold / $::early}]
    set shift [expr {min(max($lowest, 0.0), $highest)}]
    if {$shift < $lowest - 1e-6} {
        error "$name $edge: no clock to output delay is both above [format %.4f $lowest] and below [format %.4f $highest] ns of the model's"
    }
    return [list delay [rounded $shift]]
}

proc worst_point {excess} {
    set found {-1e9 -}
    dict for {point value} $excess {
        if {$value > [lindex $found 0]} {
            set found [list $value [point_name $point]]
        }
    }
    if {[lindex $found 0] < -1e8} {
        return none
    }
    return [format "%+.4f at %s" {*}$found]
}

set shifts {}
set alone {}
set report [open $handoff/check/xpic_$corner.margins w]
dict for {name edges} $excess {
    dict for {edge checks} $edges {
        set moves [shift $name $edge $checks [dict keys $block]]
        set signoff_moves [shift $name $edge $checks [list $signoff]]
        dict for {arc value} $moves {
            dict set shifts $name $arc $edge $value
        }
        dict for {arc value} $signoff_moves {
            dict set alone $name $arc $edge $value
        }
        set figures [lmap {arc value} [concat $moves $signoff_moves] {format "%s %+.5f" $arc $value}]
        puts $report [format "%-20s %-4s setup excess %s, hold excess %s, range %s, sign-off drivers alone %s" $name $edge \
            [worst_point [dict get $checks setup]] [worst_point [dict get $checks hold]] \
            [join [lrange $figures 0 end-[dict size $signoff_moves]] " "] [join [lrange $figures [dict size $moves] end] " "]]
    }
}
close $report

# the model written again with the shifts, and without the arcs of a port to
# a clock other than its own, because the clocks are asynchronous and the
# block synchronizes every crossing
proc timing_group {pin lines shifts} {
    set related ""
    set type ""
    foreach line $lines {
        regexp {related_pin\s*:\s*"([^"]+)"} $line -> related
        regexp {timing_type\s*:\s*(\w+)} $line -> type
    }
    if {[dict exists $::own $pin] && [dict exists $::clock_ports $related] &&
        [dict get $::clock_ports $related] ni [dict get $::own $pin]} {
        incr ::removed
        return {}
    }
    switch -regexp -- $type {
        {^(setup|hold)_} {set check [lindex [split $type _] 0]}
        {^(rising|falling)_edge$} {set check delay}
        default {return $lines}
    }
    if {![dict exists $shifts $pin $check]} {
        return $lines
    }
    set edited {}
    set table ""
    foreach line $lines {
        regexp {^\s*(\w+)\s*\([^)]*\)\s*\{} $line -> table
        if {[regexp {^(rise|fall)_constraint$|^cell_(rise|fall)$} $table -> first second]} {
            set shift [dict get $shifts $pin $check $first$second]
            if {[regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]} {
                set numbers [lmap number [split $numbers ,] {format %.5f [expr {$number + $shift}]}]
                set line $head[join $numbers ,]$tail
                if {$shift != 0} {
                    incr ::moved
                }
            } elseif {[string match "*values*" $line]} {
                error "a table of $pin on more than one line"
            }
        }
        lappend edited $line
    }
    return $edited
}

proc write_model {shifts target} {
    set file [open $::raw]
    set lines [split [read $file] \n]
    close $file
    set ::moved 0
    set ::removed 0
    set written {}
    set pin ""
    set depth 0
    foreach line $lines {
        if {$depth == 0} {
            regexp {^\s*pin\("([^"]+)"\)} $line -> pin
            if {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
                set group {}
            }
        }
        if {[info exists group]} {
            lappend group $line
            incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            if {$depth == 0} {
                lappend written {*}[timing_group $pin $group $shifts]
                unset group
            }
            continue
        }
        lappend written $line
    }
    set file [open $target w]
    puts -nonewline $file [join $written \n]
    close $file
}

# the model margined at the sign-off's drivers alone stays beside the
# checks, because the self-test shows that the model check fails on it
write_model $alone $handoff/check/xpic_${corner}_signoff.lib
write_model $shifts $model

set largest {0.0 none}
set raised 0
set above {0.0 none}
dict for {name arcs} $shifts {
    dict for {arc edges} $arcs {
        dict for {edge shift} $edges {
            if {abs($shift) > abs([lindex $largest 0])} {
                set largest [list $shift "$name $arc $edge"]
            }
            set difference [expr {$shift - [dict get $alone $name $arc $edge]}]
            if {$difference > 1e-6} {
                incr raised
            }
            if {$difference > [lindex $above 0]} {
                set above [list $difference "$name $arc $edge"]
            }
        }
    }
}
puts [format "handoff: xpic_%s.lib, %d tables moved, largest shift %+.3f ns (%s), %d arcs to another clock removed" \
    $corner $moved {*}$largest $removed]
puts [format "handoff: margined at %d driver points, %d arcs above their margin at the sign-off's drivers alone, by up to %.3f ns (%s)" \
    [dict size $block] $raised {*}$above]
