source $::env(SCRIPTS_DIR)/load.tcl
set sdc $::env(XPIC_STAGE).sdc
if {![file exists $::env(RESULTS_DIR)/$sdc]} {
    set sdc 2_floorplan.sdc
}
load_design $::env(XPIC_STAGE).odb $sdc
set block [ord::get_db_block]
set failures 0

proc verdict {ok text} {
    global failures
    puts "[expr {$ok ? {pass} : {FAIL}}]  $text"
    if {!$ok} {
        incr failures
    }
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# outline
set margins [list [microns [expr {[$core xMin] - [$die xMin]}]] [microns [expr {[$die xMax] - [$core xMax]}]] \
    [microns [expr {[$core yMin] - [$die yMin]}]] [microns [expr {[$die yMax] - [$core yMax]}]]]
verdict [expr {abs($die_width / $die_height - 1.4) <= 0.01}] [format "die %.2f x %.2f um, ratio %.3f (1.4)" $die_width $die_height [expr {$die_width / $die_height}]]
verdict [expr {[tcl::mathfunc::max {*}$margins] - [tcl::mathfunc::min {*}$margins] < 0.01}] "core margins $margins um are equal"

# utilization as sized: synthesized cells and macros over the core
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    }
}
set utilization [expr {100.0 * ($::env(XPIC_CELL_AREA) + $macro_area) / $core_area}]
verdict [expr {$utilization >= 54.0 && $utilization <= 58.0}] [format "utilization at floorplan %.1f%% (56%% +- 2)" $utilization]

# srams: one in each corner of the core, pin edge toward the band
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach role {deskew_x deskew_y capture_x capture_y} {
        if {[string match *${role}* [$inst getName]]} {
            set sram($role) $inst
        }
    }
}
verdict [expr {[array size sram] == 4}] "four srams found: [lsort [array names sram]]"
set expected [dict create deskew_y {R0 left top} capture_y {R0 right top} deskew_x {MX left bottom} capture_x {MX right bottom}]
foreach role [lsort [array names sram]] {
    set inst $sram($role)
    set box [$inst getBBox]
    lassign [dict get $expected $role] orient side level
    set ok [expr {[$inst getOrient] eq $orient && [$inst isFixed]}]
    set ok [expr {$ok && ($side eq "left" ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax])}]
    set ok [expr {$ok && ($level eq "bottom" ? [$box yMin] == [$core yMin] : [$box yMax] == [$core yMax])}]
    set ok [expr {$ok && [$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
    verdict $ok [format "%s %s %s at (%.3f %.3f), expected %s, %s %s corner" $role [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] $orient $level $side]
}

# keep-outs: a blockage covers each sram's halo, and no cell lies in it
set halos {}
foreach inst [array names sram] {
    set box [$sram($inst) getBBox]
    set orient [$sram($inst) getOrient]
    set south [expr {$orient eq "R0" ? 4.0 : 10.0}]
    set north [expr {$orient eq "MX" ? 4.0 : 10.0}]
    set halo [list [expr {max([$core xMin], [$box xMin] - [ord::microns_to_dbu 10.0])}] \
        [expr {max([$core yMin], [$box yMin] - [ord::microns_to_dbu $south])}] \
        [expr {min([$core xMax], [$box xMax] + [ord::microns_to_dbu 10.0])}] \
        [expr {min([$core yMax], [$box yMax] + [ord::microns_to_dbu $north])}]]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= [lindex $halo 0] && [$area yMin] <= [lindex $halo 1] && [$area xMax] >= [lindex $halo 2] && [$area yMax] >= [lindex $halo 3]} {
            set covered 1
        }
    }
    verdict $covered "keep-out blockage around [$sram($inst) getName]"
    lappend halos $halo
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach halo $halos {
        lassign $halo left bottom right top
        if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
            lappend intruders [$inst getName]
        }
    }
}
# global placement may still overlap a keep-out; legalisation clears it
if {[string match *_gp* $::env(XPIC_STAGE)]} {
    puts "note  cells over an sram keep-out before legalisation: [llength $intruders]"
} else {
    verdict [expr {![llength $intruders]}] "no cell inside an sram keep-out: [llength $intruders] [lrange $intruders 0 4]"
}

# pins: side per group, symbols inside the band with Y above X, bus and test
# ports inside the gaps between the srams of a row
set band_bottom [[$sram(deskew_x) getBBox] yMax]
set band_top [[$sram(deskew_y) getBBox] yMin]
set middle [expr {($band_bottom + $band_top) / 2}]
set north_gap [list [[$sram(deskew_y) getBBox] xMax] [[$sram(capture_y) getBBox] xMin]]
set south_gap [list [[$sram(deskew_x) getBBox] xMax] [[$sram(capture_x) getBBox] xMin]]
set groups {
    west_y {in_y_*}
    west_clock {clk rst_n}
    west_x {in_x_*}
    east_y {out_y_*}
    east_x {out_x_*}
    north {aclk aresetn s_axi_* irq}
    south {scan_en test_mode scan_in* scan_out*}
}
array set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set side ""
    dict for {group patterns} $groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $group
            }
        }
    }
    set pins [$bterm getBPins]
    if {$side eq "" || ![llength $pins]} {
        lappend wrong(unplaced) $name
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    switch $side {
        west_y {set ok [expr {[$box xMin] == [$die xMin] && $y > $middle && [$box yMax] <= $band_top}]}
        west_clock {set ok [expr {[$box xMin] == [$die xMin] && abs($y - $middle) <= [ord::microns_to_dbu 10.0]}]}
        west_x {set ok [expr {[$box xMin] == [$die xMin] && $y < $middle && [$box yMin] >= $band_bottom}]}
        east_y {set ok [expr {[$box xMax] == [$die xMax] && $y > $middle && [$box yMax] <= $band_top}]}
        east_x {set ok [expr {[$box xMax] == [$die xMax] && $y < $middle && [$box yMin] >= $band_bottom}]}
        north {set ok [expr {[$box yMax] == [$die yMax] && $x > [lindex $north_gap 0] && $x < [lindex $north_gap 1]}]}
        south {set ok [expr {[$box yMin] == [$die yMin] && $x > [lindex $south_gap 0] && $x < [lindex $south_gap 1]}]}
    }
    if {!$ok} {
        lappend wrong($side) $name
    }
}
foreach side {west_y west_clock west_x east_y east_x north south unplaced} {
    set names [expr {[info exists wrong($side)] ? $wrong($side) : {}}]
    verdict [expr {![llength $names]}] "pins out of place ($side): [llength $names] [lrange $names 0 4]"
}

# scan: every flop but a synchronizer first stage is a scan flop
set scan 0
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match *lgcp* [$master getName]]} {
        continue
    }
    if {[string match sg13g2_sdf* [$master getName]]} {
        incr scan
    } elseif {![string match *meta* [$inst getName]]} {
        lappend plain [$inst getName]
    }
}
verdict [expr {$scan > 0 && ![llength $plain]}] "scan flops $scan, plain flops outside synchronizers [llength $plain] [lrange $plain 0 4]"

# chains, once stitched: scan_in[k] through SCD and Q to scan_out[k], no first stage at the end
if {$::env(XPIC_SCAN_CHAINS) && $::env(XPIC_STAGE) ne "2_floorplan"} {
    for {set chain 0} {$chain < 8} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set last ""
        while {$net ne "NULL" && $length < 100000} {
            set next ""
            set nets [list $net]
            while {[llength $nets] && $next eq ""} {
                set nets [lassign $nets hop]
                foreach iterm [$hop getITerms] {
                    set cell [[[$iterm getInst] getMaster] getName]
                    if {[[$iterm getMTerm] getName] eq "SCD"} {
                        set next [$iterm getInst]
                    } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} $cell]} {
                        lappend nets [[[$iterm getInst] findITerm X] getNet]
                    }
                }
            }
            if {$next eq ""} {
                break
            }
            incr length
            set last $next
            set net [[$next findITerm Q] getNet]
        }
        set end [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set reached [list $net]
        for {set index 0} {$index < [llength $reached]} {incr index} {
            foreach iterm [[lindex $reached $index] getITerms] {
                if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
                    lappend reached [[[$iterm getInst] findITerm X] getNet]
                }
            }
        }
        if {$end in $reached} {
            set net $end
        }
        set ok [expr {$length > 0 && $net eq $end && ![string match *meta* [$last getName]]}]
        verdict $ok "scan chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\]"
    }
}

# port buffers: after placement every signal port but the clocks, the unread
# inputs and the tied outputs meets one buffer
# global placement has stitched the chains to the unbuffered scan_en net and
# the resizer buffers it after, so the check starts with the placed design
if {$::env(XPIC_STAGE) ne "2_floorplan" && ![string match *_gp* $::env(XPIC_STAGE)]} {
    set bare {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getName] in {clk aclk} || ($net ne "NULL" && [$net getSigType] in {POWER GROUND})} {
            continue
        }
        set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
        if {![llength $iterms] && [$bterm getIoType] eq "INPUT"} {
            continue
        }
        set cell [expr {[llength $iterms] == 1 ? [[[[lindex $iterms 0] getInst] getMaster] getName] : ""}]
        if {![regexp {^sg13g2_(buf_|tie)} $cell]} {
            lappend bare [$bterm getName]
        }
    }
    verdict [expr {![llength $bare]}] "ports without their own buffer: [llength $bare] [lrange $bare 0 4]"
}

# routing layers
verdict [expr {$::env(MIN_ROUTING_LAYER) eq "Metal2" && $::env(MAX_ROUTING_LAYER) eq "Metal5"}] \
    "flow routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (Metal2 to Metal5, Metal1 in cells)"
set top_layer [[[$block getTech] findLayer Metal5] getRoutingLevel]
verdict [expr {[$block getMaxRoutingLayer] <= $top_layer}] "database routing layers end at level [$block getMaxRoutingLayer] (Metal5 is $top_layer)"
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend high [$net getName]
            }
        }
    }
}
verdict [expr {![llength $high]}] "no supply wire on TopMetal2: [lsort -unique $high]"

puts "check_floorplan: $failures failures"
exit [expr {$failures > 0}]
