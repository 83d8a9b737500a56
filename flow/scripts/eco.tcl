# Timing ECO on the routed database: setup and hold repair on extracted
# parasitics, legalization of the new and resized cells only, new global
# routes, detailed routing of the nets that changed, fill again.
# One round: XPIC_ECO_IN (.odb, with the SPEF that extract.tcl wrote for it)
# to XPIC_ECO_OUT (.odb and .sdc).
source $::env(SCRIPTS_DIR)/load.tcl
set input $::env(XPIC_ECO_IN)
set output $::env(XPIC_ECO_OUT)
load_design $input.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(OBJECTS_DIR)/${input}_$corner.spef
}

# clock pins of the clk registers, SRAMs aside: {pin arrival_at_slow cell}
proc clk_register_pins {} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {"clk" ni [lmap found [get_property $pin clocks] {get_name $found}]
            || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            continue
        }
        lappend pins [list $pin [get_property $pin arrival_max_rise] [get_full_name $cell]]
    }
    return $pins
}

proc loop_register_cells {} {
    set loop {}
    foreach pattern $::env(XPIC_LOOP_REGISTERS) {
        foreach cell [get_cells -quiet $pattern] {
            lappend loop [get_full_name $cell]
        }
    }
    return $loop
}

# the clock tree's figures on the extracted parasitics of the routed input,
# at slow: the tree stage judged them on placement parasitics
proc eco_clock_lines {when} {
    set loop [loop_register_cells]
    set all {}
    set decision {}
    foreach entry [clk_register_pins] {
        lassign $entry pin arrival cell
        lappend all $arrival
        if {$cell in $loop} {
            lappend decision $arrival
        }
    }
    if {![llength $all] || ![llength $decision]} {
        error "eco: no clk register or no decision register found"
    }
    foreach {name list} [list all $all decision $decision] {
        set low($name) [tcl::mathfunc::min {*}$list]
        set high($name) [tcl::mathfunc::max {*}$list]
    }
    puts [format "eco clock: %s, slow, register skew %.3f ns (%.3f to %.3f), decision register skew %.3f ns (%.3f to %.3f)" \
        $when [expr {$high(all) - $low(all)}] $low(all) $high(all) \
        [expr {$high(decision) - $low(decision)}] $low(decision) $high(decision)]
}
eco_clock_lines "extracted parasitics of $input"

# every net's pins and the places of their cells, to find what the repair touched
proc net_shapes {block} {
    set shapes [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
                [$inst getOrient] [[$inst getMaster] getName]]
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

set before [net_shapes $block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# nets that the repair changes get placement estimates; the others keep
# their extracted parasitics. incremental global routing cannot serve here:
# the antenna diodes that the router added have no guides (GRT-0703)
remove_fillers
est::set_parasitics_src placement
set_dont_use $::env(DONT_USE_CELLS)

# early registers lifted toward the register skew target
source $::env(XPIC_ROOT)/flow/scripts/eco_lift.tcl

# nets that the router took round an sram channel load their small drivers
# far beyond what the placement estimate showed, and the resizer loses sight
# of that once it touches the net. each such driver gets a strong buffer
# beside it before the repair
set slow_drivers {}
foreach pin [get_pins -hierarchical -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [[sta::sta_to_db_pin $pin] getNet] eq "NULL"
        || [[[sta::sta_to_db_pin $pin] getNet] getSigType] ne "SIGNAL"} {
        continue
    }
    if {[get_property $pin slew_max] > $::env(XPIC_ECO_SLEW)} {
        lappend slow_drivers [list [get_full_name $pin] [$inst getLocation]]
    }
}
set index 0
foreach driver $slow_drivers {
    lassign $driver name location
    incr index
    set net [get_nets -of_objects [get_pins $name]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    lassign $location x y
    insert_buffer -buffer_cell $::env(XPIC_ECO_BUFFER) -net $net -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_drive_$index -net_name eco_drive_net_$index
}
puts "eco: [llength $slow_drivers] drivers over $::env(XPIC_ECO_SLEW) ns of slew at slow, buffered"

# the sram pins have tighter limits than the cells: an input near its slew
# limit, or an output whose net runs far, gets a buffer at the pin
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {[$iterm isInputSignal] && [get_property $pin slew_max] > $::env(XPIC_ECO_SRAM_SLEW)} {
            lappend sram_pins [list $pin $pin $pin_x $pin_y]
        } elseif {[$iterm isOutputSignal]} {
            set reach 0
            foreach sink [$net getITerms] {
                lassign [[$sink getInst] getLocation] x y
                set reach [expr {max($reach, abs($x - $pin_x) + abs($y - $pin_y))}]
            }
            if {$reach > [ord::microns_to_dbu $::env(XPIC_ECO_SRAM_REACH)]} {
                lappend sram_pins [list $pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] $pin_x $pin_y]
            }
        }
    }
}
foreach entry $sram_pins {
    lassign $entry pin loads x y
    incr index
    insert_buffer -buffer_cell $::env(XPIC_ECO_SRAM_BUFFER) -net [get_nets -of_objects $pin] -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_drive_$index -net_name eco_drive_net_$index
}
puts "eco: [llength $sram_pins] sram pins buffered"

repair_design -verbose
# after the first round, buffering strung chains of up to eight rebuffer
# cells on one path (r07, second round: -1.09 ns against -0.27 before)
set options {}
if {$input ne "5_3_fillcell"} {
    lappend options -skip_buffering
}
repair_timing -setup -setup_margin $::env(XPIC_ECO_SETUP_MARGIN) -skip_gate_cloning -max_iterations $::env(XPIC_ECO_ITERATIONS) \
    {*}$options -verbose
repair_timing -hold -hold_margin $::env(XPIC_ECO_HOLD_MARGIN) -verbose

# only new and resized cells move in legalization
set fixed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
    }
}
detailed_placement
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set after [net_shapes $block]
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
puts "eco: $rerouted nets to route again"

# new guides for every net; the router keeps the wires of the others
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5
global_route -congestion_report_file $::env(REPORTS_DIR)/${output}_congestion.rpt

set arguments {-or_seed 1 -verbose 1}
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route -output_drc $::env(REPORTS_DIR)/${output}_drc.rpt {*}$arguments

# antennas are repaired with a margin of 10% and checked again after each
# route: one repair of r09 left an enable net at a ratio of 208.8 (limit 200)
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas -ratio_margin 10
    detailed_route -output_drc $::env(REPORTS_DIR)/${output}_drc.rpt {*}$arguments
    incr rounds
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {[check_antennas -report_file $::env(REPORTS_DIR)/${output}_antennas.log]} {
    puts "eco: antenna violations remain, see ${output}_antennas.log"
}

source $::env(XPIC_ROOT)/flow/scripts/name_check.tcl
check_names [ord::get_db_block]

orfs_write_db $::env(RESULTS_DIR)/$output.odb
orfs_write_sdc $::env(RESULTS_DIR)/$output.sdc
