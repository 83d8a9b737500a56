# synchronizer first stages stay plain flops, so that no chain passes through them
set block [ord::get_db_block]
set first_stages {}
foreach inst [$block getInsts] {
    if {[string match *meta* [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend first_stages $inst
    }
}

# scan_replace crashes once the power grid exists, so it runs here
foreach inst $first_stages {
    $inst setDoNotTouch 1
}
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace
foreach inst $first_stages {
    $inst setDoNotTouch 0
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
puts "scan: $scan_flops scan flops, [llength $first_stages] synchronizer first stages left plain"
