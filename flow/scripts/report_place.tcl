source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

puts "\nsetup at the slow corner, ideal clocks"
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

puts "\nworst endpoints"
puts [format "%8s  %-60s %s" slack startpoint endpoint]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 25 -endpoint_path_count 1 -sort_by_slack] {
    puts [format "%8.3f  %-60s %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts "\nworst paths"
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 3

set image $::env(REPORTS_DIR)/3_place.png
save_image -resolution 1.0 $image
puts "layout picture: $image"
