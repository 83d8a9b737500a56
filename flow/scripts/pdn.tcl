# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: TopMetal1 straps are the block's supply pins, TopMetal2 is left to the chip
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Metal5 straps run midway between two rails and stay narrow, so that the
# Metal1 to TopMetal1 via stacks of both nets pass beside them
add_pdn_stripe -grid core -layer Metal5 -width 1.0 -pitch 75.6 -offset 39.19
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# sram grids: Metal5 straps across the Metal4 supply pins VDD!, VDDARRAY! and VSS!
# Over an sram only Metal5 is left to signals, so the straps keep clear of the
# 42 um next to its pin edge: two straps a net on the far half, and one VDD
# strap 44 um from the pin edge for the VDD! pins that end 47 um from it.
foreach {orient offset periphery} {R0 103.0 44.0 MX 4.0 92.97} {
    define_pdn_grid -name sram_$orient -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -orient $orient \
        -voltage_domains CORE -grid_over_boundary
    add_pdn_stripe -grid sram_$orient -layer Metal5 -width 2.2 -pitch 20.0 -offset $offset -number_of_straps 2
    add_pdn_stripe -grid sram_$orient -layer Metal5 -width 2.2 -pitch 20.0 -offset $periphery -number_of_straps 1 -nets VDD
    add_pdn_connect -grid sram_$orient -layers {Metal4 Metal5}
    add_pdn_connect -grid sram_$orient -layers {Metal5 TopMetal1}
}
