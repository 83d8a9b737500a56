set block [ord::get_db_block]

# srams by role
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

# the band between the sram rows, and the gaps between the srams of a row
set band_bottom $top(deskew_x)
set band_top $bottom(deskew_y)
set middle [expr {($band_bottom + $band_top) / 2.0}]
set gap_left [expr {$right(deskew_y) + 15.0}]
set gap_right [expr {$left(capture_y) - 15.0}]

# symbols enter west, Y above X, with the core clock and reset between them
set_io_pin_constraint -pin_names [ports {in_y_*}] -region left:[expr {$middle + 20.0}]-[expr {$band_top - 20.0}]
set_io_pin_constraint -pin_names [ports {clk rst_n}] -region left:[expr {$middle - 8.0}]-[expr {$middle + 8.0}]
set_io_pin_constraint -pin_names [ports {in_x_*}] -region left:[expr {$band_bottom + 20.0}]-[expr {$middle - 20.0}]

# decisions and soft symbols leave east, Y above X
set_io_pin_constraint -pin_names [ports {out_y_*}] -region right:[expr {$middle + 10.0}]-[expr {$band_top - 20.0}]
set_io_pin_constraint -pin_names [ports {out_x_*}] -region right:[expr {$band_bottom + 20.0}]-[expr {$middle - 10.0}]

# bus, its clock and reset and the interrupt in the north gap, test ports in the south gap
set_io_pin_constraint -pin_names [ports {aclk aresetn s_axi_* irq}] -region top:$gap_left-$gap_right
set_io_pin_constraint -pin_names [ports {scan_en test_mode scan_in* scan_out*}] -region bottom:$gap_left-$gap_right
