foreach library $::env(POWER_LIBERTY) {
    read_liberty $library
}
read_db $::env(POWER_DESIGN)
set stage $::env(POWER_STAGE)
set out $::env(POWER_OUT)

# func mode; the clocks are propagated once the tree is built
set ::clock_tree_built [regexp {^[456]_} $stage]
set sdc_mode func
read_sdc $::env(POWER_SDC)

# parasitics as flow/scripts/parasitics.tcl takes them, at nominal RC for
# the typical corner
if {[regexp {^(5_2|5_3|5_4|5_route|6_)} $stage]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(POWER_RCX_RULES)
    write_spef $out/$stage.spef
    read_spef $out/$stage.spef
    set parasitics "extracted from the routed wires at nominal RC"
} else {
    source $::env(POWER_LAYER_RC)
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
puts "power: parasitics $parasitics"
set clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]
puts "power: clocks [lmap clock [all_clocks] {get_name $clock}], $clocks"

set setup [open $out/setup.txt w]
puts $setup "database\t$::env(POWER_DESIGN)"
puts $setup "constraints\t$::env(POWER_SDC), mode func, clocks $clocks"
puts $setup "parasitics\t$parasitics"
foreach library $::env(POWER_LIBERTY) {
    puts $setup "liberty\t$library"
}
close $setup

set scene [sta::cmd_scene]
set cells [get_cells *]

# unit and group of every instance, grouped as report_power groups them
set table [open $out/cells.tsv w]
puts $table "instance\tcell\tunit\tgroup"
foreach cell $cells {
    set name [get_full_name $cell]
    set master [[sta::sta_to_db_inst $cell] getMaster]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set clock [expr {[llength $outputs] > 0}]
    foreach pin $outputs {
        if {![sta::is_clock $pin]} {
            set clock 0
        }
    }
    if {[$master isBlock]} {
        set group macro
    } elseif {[$master isPad]} {
        set group pad
    } elseif {$clock} {
        set group clock
    } elseif {[$master isSequential]} {
        set group sequential
    } else {
        set group combinational
    }
    # the instances of rtl/xpic.sv are named u_..., and a cell without such a
    # prefix belongs to the clock tree or to the top level
    set unit [lindex [split $name /] 0]
    if {![regexp {^u_[a-z0-9_]+$} $unit] || $unit eq $name} {
        set unit [expr {$group eq "clock" ? "clock_tree" : "top"}]
    }
    puts $table "$name\t[$master getName]\t$unit\t$group"
}
close $table

foreach window $::env(POWER_WINDOWS) {
    lassign [split $window =] name activity
    # a pin that a window leaves out would keep the activity of the window
    # before, so the count of each read is kept for the tables to compare
    sta::redirect_file_begin $out/read_$name.txt
    read_vcd -scope $::env(POWER_SCOPE) $activity
    sta::redirect_file_end
    report_activity_annotation > $out/annotation_$name.txt
    report_power -digits 6 > $out/report_$name.txt

    set table [open $out/groups_$name.tsv w]
    puts $table "group\tinternal\tswitching\tleakage\ttotal"
    foreach group {total sequential combinational clock macro pad} {internal switching leakage total} [sta::design_power $scene] {
        puts $table "$group\t$internal\t$switching\t$leakage\t$total"
    }
    close $table

    set table [open $out/instances_$name.tsv w]
    puts $table "instance\tinternal\tswitching\tleakage\ttotal"
    foreach cell $cells {
        puts $table "[get_full_name $cell]\t[join [sta::instance_power $cell $scene] \t]"
    }
    close $table
    puts "power: $name read from $activity"
}
