source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(XPIC_STAGE).odb $::env(XPIC_STAGE).sdc
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 30.0]

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# global-routed length from the guides: each guide box counts its long side
# less one gcell, so a path of boxes counts about its centre line
proc guide_length {net} {
    set length 0
    set gcell [ord::microns_to_dbu 7.56]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {$length + max(0, max([$box dx], [$box dy]) - $gcell)}]
    }
    return $length
}

proc pin_box {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    if {[llength $xs] < 2} {
        return 0
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# nets of the sram signal pins, and of the cells along each pin edge
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
if {[llength $srams] != 4} {
    puts "FAIL  expected four srams, found [llength $srams]"
    exit 1
}
array set group {}
foreach sram $srams {
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            set group([$net getName]) pin
        }
    }
}
foreach sram $srams {
    set box [$sram getBBox]
    set edge [expr {[$sram getOrient] eq "R0" ? [$box yMin] : [$box yMax]}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMax] < [$box xMin] || [$cell xMin] > [$box xMax]} {
            continue
        }
        if {abs([$cell yMin] - $edge) > $reach && abs([$cell yMax] - $edge) > $reach} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![info exists group([$net getName])]} {
                set group([$net getName]) edge
            }
        }
    }
}

# length against the pin bounding box
foreach kind {pin edge} {
    set count($kind) 0
    set box_total($kind) 0
    set length_total($kind) 0
    set worst($kind) {}
}
# routed lengths come from the router's own report, which finds a net by its
# name without the escapes of the database
set routed 0
foreach name [array names group] {
    if {[[$block findNet $name] getWire] ne "NULL"} {
        set routed 1
        break
    }
}
array set wire_length {}
if {$routed} {
    set source detailed
    set file $::env(REPORTS_DIR)/detour_$::env(XPIC_STAGE).csv
    report_wire_length -net [lmap name [array names group] {string map {\\ {}} $name}] -detailed_route -file $file
    set stream [open $file]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^drt:\s+(\S+)\s+([0-9.]+)} $line found name length]} {
            set wire_length([string map {\\ {}} $name]) [ord::microns_to_dbu $length]
        }
    }
    close $stream
} else {
    set source global
}
set unrouted 0
foreach name [array names group] {
    set net [$block findNet $name]
    set kind $group($name)
    set box [pin_box $net]
    if {$routed && [$net getWire] eq "NULL"} {
        incr unrouted
        continue
    }
    if {$routed} {
        set key [string map {\\ {}} $name]
        if {![info exists wire_length($key)]} {
            puts "FAIL  no routed length reported for $name"
            exit 1
        }
        set length $wire_length($key)
    } else {
        set length [guide_length $net]
    }
    if {$box == 0} {
        continue
    }
    incr count($kind)
    set box_total($kind) [expr {$box_total($kind) + $box}]
    set length_total($kind) [expr {$length_total($kind) + $length}]
    lappend worst($kind) [list $name [microns $box] [microns $length] [microns [expr {$length - $box}]]]
}
puts "detour: lengths from the $source routes of $::env(XPIC_STAGE), $unrouted nets without wires left out"
foreach kind {pin edge} label {"sram pin nets" "nets of cells within 30 um of a pin edge"} {
    if {!$count($kind)} {
        puts "FAIL  no $label"
        exit 1
    }
    puts [format "%-42s %6d nets, pin boxes %9.0f um, length %9.0f um, ratio %.2f" $label $count($kind) \
        [microns $box_total($kind)] [microns $length_total($kind)] [expr {double($length_total($kind)) / $box_total($kind)}]]
    foreach entry [lrange [lsort -real -decreasing -index 3 $worst($kind)] 0 4] {
        lassign $entry name box length excess
        puts [format "    %-60s box %7.1f um, length %7.1f um, %+7.1f um" $name $box $length $excess]
    }
}
