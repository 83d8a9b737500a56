source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco.odb 5_2_eco.sdc
set block [ord::get_db_block]

# antennas: repair_antennas crashed on this database in its diode placement
# (signal 11 in dbInst::getBBox, in this session and in the one before), so
# each pin that check_antennas names gets an sg13g2_antennanp beside its cell,
# and the nets are routed again
proc violations {report} {
    check_antennas -report_file $report -verbose
    set found {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} {
            continue
        }
        if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> inst pin]} {
            continue
        }
        if {[string match *VIOLATED* $line] && [lsearch -exact $found [list $net $inst $pin]] < 0} {
            lappend found [list $net $inst $pin]
        }
    }
    close $file
    return $found
}

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5
set db [ord::get_db]
set diode_master [$db findMaster sg13g2_antennanp]
set arguments {-or_seed 1 -verbose 1}
set diodes 0
for {set round 0} {$round < 3} {incr round} {
    set found [violations $::env(REPORTS_DIR)/capture_done_antennas_$round.log]
    if {![llength $found]} {
        break
    }
    set moving {}
    set nets {}
    foreach violation $found {
        lassign $violation net_name inst_name pin
        set net [$block findNet $net_name]
        set inst [$block findInst $inst_name]
        if {$net eq "NULL" || $inst eq "NULL"} {
            error "eco capture_done: antenna report names $net_name and $inst_name, not found"
        }
        incr diodes
        set diode [odb::dbInst_create $block $diode_master "eco_cd_diode_$diodes"]
        lassign [$inst getLocation] x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        lappend moving $diode
        lappend nets $net
        puts "eco capture_done: diode eco_cd_diode_$diodes on $net_name beside $inst_name/$pin"
    }
    set held {}
    foreach inst [$block getInsts] {
        if {$inst ni $moving && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    foreach net [lsort -unique $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -congestion_report_file $::env(REPORTS_DIR)/capture_done_congestion_antennas.rpt
    detailed_route -output_drc $::env(REPORTS_DIR)/capture_done_drc.rpt {*}$arguments
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {[check_antennas -report_file $::env(REPORTS_DIR)/capture_done_antennas.log]} {
    puts "eco capture_done: antenna violations remain, see capture_done_antennas.log"
}
puts "eco capture_done: $diodes antenna diodes added"

# cells against the start, fillers included
set file [open $::env(RESULTS_DIR)/capture_done_start_cells.txt]
set start_insts [dict create]
foreach name [split [string trim [read $file]] \n] {
    dict set start_insts $name 1
}
close $file
set added 0
set present [dict create]
foreach inst [$block getInsts] {
    dict set present [$inst getName] 1
    if {![dict exists $start_insts [$inst getName]]} {
        incr added
    }
}
set lost 0
dict for {name found} $start_insts {
    if {![dict exists $present $name]} {
        incr lost
    }
}
puts "eco capture_done: cells added $added, removed $lost against the start, fillers included"

source $::env(XPIC_ROOT)/flow/scripts/name_check.tcl
check_names $block

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
