# the port buffers that global placement added have no supply yet
global_connect

if {!$::env(XPIC_SCAN_CHAINS)} {
    puts "scan: chains left unstitched"
    return
}

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# seven chains on clk and one on aclk, so that no chain changes clock
set chains {}
foreach {clock first count} {clk 0 7 aclk 7 1} {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }

    # cut the domain into upright stripes, then walk each stripe from south to north
    set flops [lsort -integer -index 1 $flops]
    set length [expr {int(ceil([llength $flops] / double($count)))}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set stripe [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        dict set chains [expr {$first + $chain}] [lmap flop [lsort -integer -index 2 $stripe] {lindex $flop 0}]
    }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {chain flops} $chains {
    if {![llength $flops]} {
        error "scan chain $chain has no flops"
    }

    # scan_in feeds the first flop
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $net
    }
    set previous $net
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $scan_enable
        set previous [[$inst findITerm Q] getNet]
        puts $report "$chain [$inst getName]"
    }

    # the last flop drives scan_out in place of the tie cell from synthesis
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous

    # drop what drove the tie-off: the tie cell and any port buffer behind it
    set net $tied
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        set input NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
    puts "scan: chain $chain has [llength $flops] flops, ends on [[lindex $flops end] getName]"
}
close $report

# the chains reach scan_in and scan_out after the flow has buffered the
# ports, so each scan port gets its own buffer here, placed at its pin.
# scan_en gets one too: the port buffering skips it under case analysis,
# and the resizer's fanout repair may hang two buffers on the port (r21)
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
foreach port [$block getBTerms] {
    set name [$port getName]
    if {$name eq "scan_en"} {
        set direction in
        set label scan_en
    } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name found direction chain]} {
        set label scan_${direction}_${chain}
    } else {
        continue
    }
    set net [$port getNet]
    set inner [odb::dbNet_create $block "${label}_buffered"]
    set buffer [odb::dbInst_create $block $buffer_master "${label}_buffer"]
    if {$direction eq "in"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        $port disconnect
        $port connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    }
    set pin [[lindex [$port getBPins] 0] getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan: port buffer [$buffer getName] on $name"
}
global_connect
