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

# the hand-off SDC applied at the chip. The reference pins of its port
# budgets lie inside the block, so there each budget counts from the mean
# clock arrival at the block's registers, as Integration, "Port timing" sets it
set file [open $handoff/check/xpic_$corner.clocks]
set arrivals [string trim [read $file]]
close $file
set file [open $handoff/xpic_func.sdc]
set text [read $file]
close $file
set own {}
set constraints [file tempfile sdc .sdc]
foreach line [split $text \n] {
    if {[string match "current_design *" $line]} {
        continue
    }
    set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*) -reference_pin \[get_pins \{[^\}]*\}\](.*\[get_ports \{(\S+)\}\])$}
    if {[regexp $pattern $line -> kind value clock options ports port]} {
        set arrival [dict get $arrivals $clock]
        set value [expr {$kind eq "input" ? $value + $arrival : $value - $arrival}]
        set line [format {set_%s_delay %.4f -clock [get_clocks {%s}]%s%s} $kind $value $clock $options $ports]
        dict lappend own $port $clock
    } elseif {[string match "*-reference_pin*" $line]} {
        error "a port budget of another form: $line"
    }
    puts $constraints $line
}
close $constraints
read_sdc $sdc
file delete $sdc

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

# shifts of the arcs for each port, check and data edge. A constraint arc
# moves the slack at the chip one for one, and a clock to output arc moves
# it by the chip's derate (late for setup, early for hold)
set file [open $handoff/check/xpic_$corner.block]
set rows [split [string trim [read $file]] \n]
close $file
set shifts {}
set report [open $handoff/check/xpic_$corner.margins w]
foreach row $rows {
    if {[llength $row] != 8} {
        error "no slack of each data edge in the block table: $row"
    }
    lassign $row name direction block_setup block_hold
    set port [get_ports -quiet $name]
    if {![llength $port]} {
        error "port $name of the block is not a pin of the model"
    }
    set end [expr {$direction eq "input" ? "from" : "to"}]
    foreach edge {rise fall} setup [lrange $row 4 5] hold [lrange $row 6 7] {
        set model_setup [port_slack $port -${edge}_$end max]
        set model_hold [port_slack $port -${edge}_$end min]
        if {$setup eq "-"} {
            set setup $block_setup
        }
        if {$hold eq "-"} {
            set hold $block_hold
        }
        set excess_setup [expr {$model_setup eq "-" || $setup eq "-" ? -1e9 : $model_setup - $setup}]
        set excess_hold [expr {$model_hold eq "-" || $hold eq "-" ? -1e9 : $model_hold - $hold}]
        if {$direction eq "input"} {
            dict set shifts $name setup $edge [rounded [expr {max($excess_setup, 0.0)}]]
            dict set shifts $name hold $edge [rounded [expr {max($excess_hold, 0.0)}]]
            set moves [list setup [dict get $shifts $name setup $edge] hold [dict get $shifts $name hold $edge]]
        } else {
            set lowest [expr {$excess_setup / $late}]
            set highest [expr {-$excess_hold / $early}]
            set shift [expr {min(max($lowest, 0.0), $highest)}]
            if {$shift < $lowest - 1e-6} {
                error "$name $edge: no clock to output delay is both above [format %.4f $lowest] and below [format %.4f $highest] ns of the model's"
            }
            dict set shifts $name delay $edge [rounded $shift]
            set moves [list delay [dict get $shifts $name delay $edge]]
        }
        set figures [lmap value [list $model_setup $setup $model_hold $hold] {
            if {$value eq "-"} {string cat -} else {format %.4f $value}
        }]
        puts $report [format "%-20s %-4s setup model %8s block %8s hold model %8s block %8s %s" $name $edge {*}$figures \
            [join [dict values [dict map {arc shift} $moves {format "%s %+.5f" $arc $shift}]] " "]]
    }
}
close $report

# the model written again with the shifts, and without the arcs of a port to
# a clock other than its own, because the clocks are asynchronous and the
# block synchronizes every crossing
proc timing_group {pin lines} {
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
    if {![dict exists $::shifts $pin $check]} {
        return $lines
    }
    set edited {}
    set table ""
    foreach line $lines {
        regexp {^\s*(\w+)\s*\([^)]*\)\s*\{} $line -> table
        if {[regexp {^(rise|fall)_constraint$|^cell_(rise|fall)$} $table -> first second]} {
            set shift [dict get $::shifts $pin $check $first$second]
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

set file [open $raw]
set lines [split [read $file] \n]
close $file
set moved 0
set removed 0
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
            lappend written {*}[timing_group $pin $group]
            unset group
        }
        continue
    }
    lappend written $line
}
set file [open $model w]
puts -nonewline $file [join $written \n]
close $file

set largest 0.0
set where none
dict for {name checks} $shifts {
    dict for {check edges} $checks {
        dict for {edge shift} $edges {
            if {abs($shift) > abs($largest)} {
                set largest $shift
                set where "$name $check $edge"
            }
        }
    }
}
puts [format "handoff: xpic_%s.lib, %d tables moved, largest shift %+.3f ns (%s), %d arcs to another clock removed" \
    $corner $moved $largest $where $removed]
