set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]

# sram pairs by instance name
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach role {deskew_x deskew_y capture_x capture_y} {
        if {[string match *${role}* [$inst getName]]} {
            set left($role) [ord::dbu_to_microns [$box xMin]]
            set right($role) [ord::dbu_to_microns [$box xMax]]
            set bottom($role) [ord::dbu_to_microns [$box yMin]]
            set top($role) [ord::dbu_to_microns [$box yMax]]
        }
    }
}

# port groups by name
proc ports {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
                break
            }
        }
    }
    return $found
}

# symbols and the core clock enter west, into the deskew channel
set_io_pin_constraint -pin_names [ports {clk rst_n in_x_* in_y_*}] \
    -region left:[expr {$top(deskew_x) + 5.0}]-[expr {$bottom(deskew_y) - 5.0}]

# decisions and soft symbols leave east, below the capture pair
set_io_pin_constraint -pin_names [ports {out_x_* out_y_*}] \
    -region right:20.0-[expr {$bottom(capture_x) - 10.0}]

# bus, its clock and reset and the interrupt on the north edge, west of the capture pair
set_io_pin_constraint -pin_names [ports {aclk aresetn s_axi_* irq}] \
    -region top:20.0-[expr {$left(capture_y) - 10.0}]

# test ports south, east of the deskew pair
set_io_pin_constraint -pin_names [ports {scan_en test_mode scan_in* scan_out*}] \
    -region bottom:[expr {$right(deskew_x) + 10.0}]-[expr {$die_right - 20.0}]
