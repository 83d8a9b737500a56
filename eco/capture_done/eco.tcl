source $::env(SCRIPTS_DIR)/load.tcl
package require json
set start $::env(XPIC_CD_START)
load_design $start.odb $start.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set file [open $::env(XPIC_CD_EDITS)]
set edits [json::json2dict [read $file]]
close $file
set plan_only [expr {[info exists ::env(XPIC_CD_PLAN)] && $::env(XPIC_CD_PLAN) ne ""}]

# nets and cells of the start, to find what the ECO touched
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
                [[$inst getMaster] getName]]
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

set start_insts [dict create]
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
if {!$plan_only} {
    set file [open $::env(RESULTS_DIR)/capture_done_start_cells.txt w]
    puts $file [join [dict keys $start_insts] \n]
    close $file
}

proc reads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            return 1
        }
    }
    return 0
}

# nets that nothing read before the ECO are left alone by the sweep below
set unread [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial] && ![reads $net]} {
        dict set unread [$net getName] 1
    }
}

set before [net_pins $block]

# names
set counter 0
proc new_name {prefix} {
    global block counter
    while {1} {
        incr counter
        set name "${prefix}eco_cd_$counter"
        if {[$block findInst $name] eq "NULL" && [$block findNet $name] eq "NULL"} {
            return $name
        }
    }
}

proc owner_prefix {name} {
    set slash [string last / $name]
    return [expr {$slash < 0 ? "" : [string range $name 0 $slash]}]
}

# the database escapes the brackets of netlist names
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    global block
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco capture_done: no cell $name in the database"
    }
    return $inst
}

proc pin_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco capture_done: [$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [new_name [owner_prefix [$inst getName]]]]
        $iterm connect $net
    }
    return $net
}

# a port's net past its port buffer
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco capture_done: no port $name"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[lindex $loads 0] getInst] findITerm X]
        set net [$net getNet]
    }
    return $net
}

set new_nets [dict create]
set read_nets [dict create]
set new_insts {}
set ties {}
proc source_net {source owner} {
    global new_nets block db new_insts ties
    switch -- [lindex $source 0] {
        new {
            set key [lindex $source 1]
            if {![dict exists $new_nets $key]} {
                dict set new_nets $key [odb::dbNet_create $block [new_name [owner_prefix $key]]]
            }
            return [dict get $new_nets $key]
        }
        register - pin {
            set net [pin_net [find_inst [lindex $source 1]] [lindex $source 2]]
            dict set ::read_nets $net 1
            return $net
        }
        port {
            set net [port_net [lindex $source 1]]
            dict set ::read_nets $net 1
            return $net
        }
        const {
            set master [expr {[lindex $source 1] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set pin [expr {[lindex $source 1] ? "L_HI" : "L_LO"}]
            set tie [odb::dbInst_create $block [$db findMaster $master] [new_name $owner]]
            set net [odb::dbNet_create $block [new_name $owner]]
            [$tie findITerm $pin] connect $net
            lappend new_insts $tie
            lappend ties $tie
            return $net
        }
    }
    error "eco capture_done: unknown source $source"
}

# the driver of a net past buffers, as cell and pin, or the port
proc root_driver {net} {
    for {set hops 0} {$hops < 50} {incr hops} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            set bterms [$net getBTerms]
            return [expr {[llength $bterms] ? "port [[lindex $bterms 0] getName]" : "none"}]
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
            return "[$inst getName] [[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    error "eco capture_done: buffer chain without end"
}

# new registers keep the names of the patched netlist and are made with their
# outputs first, since new gates read them; clock, reset and scan enable come
# from a frozen register of the same clock and reset, further below
set flop_insts {}
foreach flop [dict get $edits flops] {
    set name [dict get $flop name]
    set master [dict get $flop master]
    if {[dict get $flop scan]} {
        set master [string map {sg13g2_dfrbpq sg13g2_sdfrbpq} $master]
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
    lappend new_insts $inst
    lappend flop_insts [list $inst $flop]
    foreach pin {Q} {
        [$inst findITerm $pin] connect [source_net [dict get $flop pins $pin] [owner_prefix $name]]
    }
}

# new gates
set gate_insts {}
foreach gate [dict get $edits gates] {
    set master [$db findMaster [dict get $gate master]]
    set inst [odb::dbInst_create $block $master [new_name [owner_prefix [dict get $gate name]]]]
    lappend new_insts $inst
    lappend gate_insts $inst
    dict for {pin source} [dict get $gate pins] {
        [$inst findITerm $pin] connect [source_net $source [owner_prefix [dict get $gate name]]]
    }
}

foreach entry $flop_insts {
    lassign $entry inst flop
    dict for {pin source} [dict get $flop pins] {
        if {$pin ni {CLK RESET_B Q}} {
            [$inst findITerm $pin] connect [source_net $source [owner_prefix [$inst getName]]]
        }
    }
}

# changed inputs of frozen cells
set reconnected 0
set reconnected_pins [dict create]
foreach item [dict get $edits reconnect] {
    set inst [find_inst [dict get $item instance]]
    set iterm [$inst findITerm [dict get $item pin]]
    set net [source_net [dict get $item source] [owner_prefix [$inst getName]]]
    $iterm disconnect
    $iterm connect $net
    dict set reconnected_pins $iterm 1
    incr reconnected
}

# cells that nothing reads any more
set removed {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $unread [$net getName]] || [reads $net]} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || $driver in $new_insts || ![dict exists $start_insts [$driver getName]]} {
            continue
        }
        set master [$driver getMaster]
        if {[$master isSequential] || [$master isBlock] || [string match sg13g2_slgcp* [$master getName]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
                lappend removed [list [$inst getName] sg13g2_antennanp]
                odb::dbInst_destroy $inst
            }
        }
        lappend removed [list [$driver getName] [$master getName]]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set sweeping 1
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
set kinds [dict create]
foreach item $removed {
    set kind [regsub {_[0-9]+$} [lindex $item 1] ""]
    dict incr kinds $kind
}
puts "eco capture_done: [llength $gate_insts] gates and [llength $flop_insts] registers added, $reconnected inputs reconnected, [llength $ties] ties"
puts "eco capture_done: [llength $removed] cells removed: $kinds"

# the kit's Liberty allows 8 loads on a net. New loads that take a frozen
# net past that go behind a buffer of their own, and if the buffer is one
# load too many, one frozen load joins them
set fanout_limit 8
proc loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}
set fanout_buffers {}
dict for {net found} $read_nets {
    if {[llength [loads $net]] <= $fanout_limit} {
        continue
    }
    set moving {}
    set staying {}
    foreach iterm [loads $net] {
        if {[$iterm getInst] in $new_insts || [dict exists $reconnected_pins $iterm]} {
            lappend moving $iterm
        } else {
            lappend staying $iterm
        }
    }
    set owner [owner_prefix [[[lindex $moving 0] getInst] getName]]
    if {[llength $staying] + ([llength $moving] + $fanout_limit - 1) / $fanout_limit > $fanout_limit} {
        set iterm [lindex $staying end]
        set staying [lrange $staying 0 end-1]
        lappend moving $iterm
        puts "eco capture_done: [[$iterm getInst] getName] moved behind a fanout buffer of [$net getName]"
    }
    set buffers {}
    for {set first 0} {$first < [llength $moving]} {incr first $fanout_limit} {
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] [new_name $owner]]
        set output [odb::dbNet_create $block [new_name $owner]]
        lappend new_insts $buffer
        lappend fanout_buffers $buffer
        lappend buffers [$buffer getName]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        foreach iterm [lrange $moving $first [expr {$first + $fanout_limit - 1}]] {
            $iterm disconnect
            $iterm connect $output
        }
    }
    puts "eco capture_done: [$net getName] had [expr {[llength $moving] + [llength $staying]}] loads, [llength $moving] behind $buffers"
}

# new nets of more than 8 loads, which the synthesized netlist leaves to the
# flow's repair, get a tree of buffers once the new cells are placed; the
# plan counts them
proc tree_buffers {count} {
    global fanout_limit
    set buffers 0
    while {$count > $fanout_limit} {
        set count [expr {($count + $fanout_limit - 1) / $fanout_limit}]
        incr buffers $count
    }
    return $buffers
}
proc new_nets_over {} {
    global new_insts fanout_limit
    set found {}
    foreach inst $new_insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [loads [$iterm getNet]]] > $fanout_limit} {
                lappend found [$iterm getNet]
            }
        }
    }
    return $found
}
set tree_count 0
foreach net [new_nets_over] {
    incr tree_count [tree_buffers [llength [loads $net]]]
}

proc changed_nets {before after} {
    set changed 0
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            incr changed
        }
    }
    return $changed
}

if {$plan_only} {
    set file [open $::env(XPIC_CD_PLAN) w]
    puts $file "nets [expr {[changed_nets $before [net_pins $block]] + $tree_count}]"
    puts $file "gates [llength $gate_insts]"
    puts $file "registers [llength $flop_insts]"
    puts $file "ties [llength $ties]"
    puts $file "buffers [expr {[llength $fanout_buffers] + $tree_count}]"
    puts $file "reconnected $reconnected"
    foreach entry $flop_insts {
        puts $file "register [[lindex $entry 0] getName]"
    }
    foreach item $removed {
        puts $file "removed [lindex $item 0] [lindex $item 1]"
    }
    close $file
    exit
}

# first places: the mean of what each new cell connects to, nets of more
# than 16 pins left out, repeated so that chains of new gates settle
remove_fillers
set core [$block getCoreArea]
proc terminals {net} {
    set points {}
    foreach iterm [$net getITerms] {
        lappend points [$iterm getInst]
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend points [list $x $y]
        }
    }
    return $points
}
set where [dict create]
foreach inst [$block getInsts] {
    dict set where $inst [$inst getLocation]
}
foreach inst $new_insts {
    dict unset where $inst
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_insts {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
                continue
            }
            foreach point [terminals $net] {
                if {$point eq $inst} {
                    continue
                }
                if {[llength $point] == 2 && [string is integer -strict [lindex $point 0]]} {
                    lassign $point x y
                } elseif {[dict exists $where $point]} {
                    lassign [dict get $where $point] x y
                } else {
                    continue
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            dict set where $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}
foreach inst $new_insts {
    if {![dict exists $where $inst]} {
        error "eco capture_done: no place found for [$inst getName]"
    }
    lassign [dict get $where $inst] x y
    set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# failing the named siblings, any frozen register with the same clock and
# reset roots and room on its nets
proc any_register {inst flop reset_root} {
    global block fanout_limit
    set clock_root [lrange [dict get $flop pins CLK] 1 end]
    set clock_root [expr {[lindex $clock_root 0] eq "port" ? "port [lindex $clock_root 1]" : "[db_name [lindex $clock_root 1]] [lindex $clock_root 2]"}]
    set roots [dict create]
    set best ""
    foreach other [$block getInsts] {
        set clock [$other findITerm CLK]
        set reset [$other findITerm RESET_B]
        if {$other eq $inst || $clock eq "NULL" || $reset eq "NULL" || [$clock getNet] eq "NULL" || [$reset getNet] eq "NULL"
            || ![[$other getMaster] isSequential]} {
            continue
        }
        if {[dict get $flop scan] && ([$other findITerm SCE] eq "NULL" || [[$other findITerm SCE] getNet] eq "NULL")} {
            continue
        }
        foreach net [list [$clock getNet] [$reset getNet]] {
            if {![dict exists $roots $net]} {
                dict set roots $net [root_driver $net]
            }
        }
        if {[dict get $roots [$clock getNet]] ne $clock_root || [dict get $roots [$reset getNet]] ne $reset_root
            || [llength [loads [$clock getNet]]] >= $fanout_limit || [llength [loads [$reset getNet]]] >= $fanout_limit
            || ([dict get $flop scan] && [llength [loads [[$other findITerm SCE] getNet]]] >= $fanout_limit)} {
            continue
        }
        if {$best eq "" || [distance $other $inst] < [distance $best $inst]} {
            set best $other
        }
    }
    if {$best eq ""} {
        error "eco capture_done: no register for the clock of [$inst getName] with room on its nets"
    }
    return $best
}

# clock and reset of each new register from the nearest frozen register of
# its clock source whose clock net has room, which keeps the tree's fanout
proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
foreach entry $flop_insts {
    lassign $entry inst flop
    set reset_root [root_driver [source_net [dict get $flop pins RESET_B] [owner_prefix [$inst getName]]]]
    set best ""
    foreach name [dict get $flop siblings] {
        set sibling [$block findInst [db_name $name]]
        if {$sibling eq "NULL"} {
            continue
        }
        set clock [[$sibling findITerm CLK] getNet]
        set reset [[$sibling findITerm RESET_B] getNet]
        set full [expr {[llength [loads $clock]] >= $fanout_limit || [llength [loads $reset]] >= $fanout_limit}]
        if {[dict get $flop scan]} {
            set enable [$sibling findITerm SCE]
            if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
                continue
            }
            set full [expr {$full || [llength [loads [$enable getNet]]] >= $fanout_limit}]
        }
        if {$full || [root_driver $reset] ne $reset_root} {
            continue
        }
        if {$best eq "" || [distance $sibling $inst] < [distance $best $inst]} {
            set best $sibling
        }
    }
    if {$best eq ""} {
        set best [any_register $inst $flop $reset_root]
    }
    [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
    [$inst findITerm RESET_B] connect [[$best findITerm RESET_B] getNet]
    if {[dict get $flop scan]} {
        [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
    }
    puts "eco capture_done: [$inst getName] clocked beside [$best getName] on [[[$best findITerm CLK] getNet] getName]"
}

# only new cells move in legalization
proc legalize {moving} {
    global block
    set free [dict create]
    foreach inst $moving {
        dict set free $inst 1
    }
    set held {}
    foreach inst [$block getInsts] {
        if {![dict exists $free $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
legalize $new_insts

proc by_place {first second} {
    lassign [[$first getInst] getLocation] x1 y1
    lassign [[$second getInst] getLocation] x2 y2
    return [expr {$x1 != $x2 ? $x1 - $x2 : $y1 - $y2}]
}
proc split_net {net owner} {
    global fanout_limit block db new_insts fanout_buffers
    set created {}
    while {[llength [loads $net]] > $fanout_limit} {
        set sorted [lsort -command by_place [loads $net]]
        for {set first 0} {$first < [llength $sorted]} {incr first $fanout_limit} {
            set group [lrange $sorted $first [expr {$first + $fanout_limit - 1}]]
            set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] [new_name $owner]]
            set output [odb::dbNet_create $block [new_name $owner]]
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            set sum_x 0
            set sum_y 0
            foreach iterm $group {
                lassign [[$iterm getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
                $iterm disconnect
                $iterm connect $output
            }
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            lappend created $buffer
            lappend new_insts $buffer
            lappend fanout_buffers $buffer
        }
    }
    return $created
}
set trees {}
foreach net [new_nets_over] {
    set count [llength [loads $net]]
    set created [split_net $net [owner_prefix [$net getName]]]
    lappend trees {*}$created
    puts "eco capture_done: [$net getName] had $count loads, [llength $created] buffers in front of them"
}
if {[llength $trees]} {
    legalize $trees
}

# the chains: the flop that each scan input follows
proc chain_map {} {
    global block
    set next [dict create]
    foreach inst [$block getInsts] {
        set scd [$inst findITerm SCD]
        if {$scd eq "NULL" || [$scd getNet] eq "NULL"} {
            continue
        }
        dict set next [root_driver [$scd getNet]] $inst
    }
    set chains [dict create]
    for {set chain 0} {$chain < 8} {incr chain} {
        set key "port scan_in\[$chain\]"
        set length 0
        while {[dict exists $next $key]} {
            set inst [dict get $next $key]
            dict set chains $inst $chain
            set key "[$inst getName] Q"
            incr length
        }
        if {$length == 0} {
            error "eco capture_done: scan chain $chain not found"
        }
    }
    return $chains
}

# each new scan flop goes in front of the nearest flop of its chains
set chains [chain_map]
set spliced 0
foreach entry $flop_insts {
    lassign $entry inst flop
    if {![dict get $flop scan]} {
        continue
    }
    set clock [lindex [dict get $flop pins CLK] 2]
    set allowed [expr {$clock eq "aclk" ? {7} : {0 1 2 3 4 5 6}}]
    set best ""
    dict for {member chain} $chains {
        if {$chain in $allowed && ($best eq "" || [distance $member $inst] < [distance $best $inst])} {
            set best $member
        }
    }
    set scd [$best findITerm SCD]
    set upstream [$scd getNet]
    $scd disconnect
    [$inst findITerm SCD] connect $upstream
    $scd connect [[$inst findITerm Q] getNet]
    incr spliced
    puts "eco capture_done: [$inst getName] spliced into chain [dict get $chains $best] ahead of [$best getName]"
}
set chains [chain_map]
foreach entry $flop_insts {
    lassign $entry inst flop
    if {[dict get $flop scan] && ![dict exists $chains $inst]} {
        error "eco capture_done: [$inst getName] is on no chain after splicing"
    }
}
set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {inst chain} $chains {
    puts $file "$chain [$inst getName]"
}
close $file

# no repair runs here: the new cells are small gates on short nets, the
# resizer would also act on frozen nets, and the timing after routing is
# judged on extracted parasitics by the final stage and the reports

# every net whose pins changed loses its wires; the router keeps the others
set after [net_pins $block]
set rerouted 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
puts "eco capture_done: $rerouted nets to route"

# routing as in the timing ECO of the frozen flow
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5
global_route -congestion_report_file $::env(REPORTS_DIR)/capture_done_congestion.rpt
set arguments {-or_seed 1 -verbose 1}
detailed_route -output_drc $::env(REPORTS_DIR)/capture_done_drc.rpt {*}$arguments

# antennas, fill and supplies follow in a session of their own: in this one
# repair_antennas crashed in its diode placement (signal 11, in
# dbInst::getBBox) after the edits above
orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_2_eco.sdc
