source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(XPIC_STAGE).odb $::env(XPIC_STAGE).sdc
set ::clock_tree_built 1
source $::env(XPIC_SDC_FILE)
source $::env(XPIC_ROOT)/flow/scripts/report_parasitics.tcl
report_parasitics $::env(XPIC_STAGE)
set block [ord::get_db_block]

# layout picture of the die
set die [$block getDieArea]
save_image -resolution 1.5 -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}] \
    $::env(REPORTS_DIR)/$::env(XPIC_STAGE)_layout.png

# worst setup path at slow as a line through its cells, in image pixels:
# the image spans the die at 1.5 um a pixel with the die's top at row 0
set path [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 1] 0]
if {$path eq ""} {
    puts "FAIL  no setup path found"
    exit 1
}
set points {}
foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "" || $iterm eq "NULL"} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    set column [expr {round([ord::dbu_to_microns [expr {$x - [$die xMin]}]] / 1.5)}]
    set row [expr {round([ord::dbu_to_microns [expr {[$die yMax] - $y}]] / 1.5)}]
    lappend points "$column,$row"
}
set out [open $::env(REPORTS_DIR)/$::env(XPIC_STAGE)_worst_path.txt w]
puts $out [format "slack %.3f ns from %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
puts $out [join $points " "]
close $out
puts [format "worst path: slack %.3f ns, %d pins drawn" [get_property $path slack] [llength $points]]

# cells named in XPIC_MARK_FILE, one a line, in image pixels
set marked {}
if {[info exists ::env(XPIC_MARK_FILE)] && $::env(XPIC_MARK_FILE) ne ""} {
    set file [open $::env(XPIC_MARK_FILE)]
    foreach name [split [string trim [read $file]] \n] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            puts "FAIL  no cell $name to mark"
            exit 1
        }
        lassign [$inst getLocation] x y
        lappend marked "[expr {round([ord::dbu_to_microns [expr {$x - [$die xMin]}]] / 1.5)}],[expr {round([ord::dbu_to_microns [expr {[$die yMax] - $y}]] / 1.5)}]"
    }
    close $file
}
set out [open $::env(REPORTS_DIR)/$::env(XPIC_STAGE)_marked.txt w]
puts $out [join $marked \n]
close $out
puts "marked: [llength $marked] cells"
