# a clock gate with hundreds of registers puts a deep tree of its own behind
# the gate, and the tree builder then delays every other branch to match it.
# Each gate with more than XPIC_GATE_SINKS registers is split into clones, one
# for each cluster of nearby registers, so that the gates sit near the leaves
set block [ord::get_db_block]
set limit $::env(XPIC_GATE_SINKS)

# halves a list of {iterm x y} along its longer side until each part fits
proc clusters {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] [clusters [lrange $sorted $half end] $limit]]
}

# the loop's decision registers are clustered apart from the rest, so that
# their gates lie together and share the lowest tree levels
set loop {}
foreach pattern $::env(XPIC_LOOP_REGISTERS) {
    foreach cell [get_cells -quiet $pattern] {
        lappend loop [[sta::sta_to_db_inst $cell] getName]
    }
}

set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates $inst
    }
}

set cloned 0
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] && ![[[$iterm getInst] getMaster] isBlock]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    if {[llength $sinks] <= $limit} {
        continue
    }
    set inside {}
    set outside {}
    foreach sink $sinks {
        if {[[[lindex $sink 0] getInst] getName] in $loop} {
            lappend inside $sink
        } else {
            lappend outside $sink
        }
    }
    set groups {}
    foreach part [list $outside $inside] {
        if {[llength $part]} {
            lappend groups {*}[clusters $part $limit]
        }
    }

    # the original keeps the first cluster, each clone takes one of the others
    set index 0
    foreach group $groups {
        set xs [lmap sink $group {lindex $sink 1}]
        set ys [lmap sink $group {lindex $sink 2}]
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        if {$index == 0} {
            $gate setLocation $x $y
        } else {
            set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
            set net [odb::dbNet_create $block "[$output getName]_clone_$index"]
            foreach pin {CLK GATE SCE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$clone findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            $clone setLocation $x $y
            $clone setPlacementStatus PLACED
            incr cloned
        }
        incr index
    }
    puts [format "clock gate %s: %d registers, %d of the loop, in %d clusters" [$gate getName] [llength $sinks] [llength $inside] [llength $groups]]
}
puts "clock gates: $cloned clones added"

# the enable nets now reach more gates
global_connect
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
