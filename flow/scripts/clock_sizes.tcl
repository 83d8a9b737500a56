# The tree builder takes sg13g2_buf_16 for every buffer it adds (CTS-0051),
# also for a leaf that drives eight register clock pins a few microns away,
# and such a buffer switches its own internal load in every clock cycle.
# The buffers of the lowest XPIC_CLOCK_SIZE_LEVELS levels, from the leaves
# up, each take the smallest size whose output slew at slow stays within
# XPIC_CLOCK_SLEW. A smaller buffer above raises the slew into the level
# below, so a last pass from the top down sizes up any buffer over the
# limit. The levels higher up keep their size (r19: sizing every level gave
# leaves 0.4 ns of slew and 0.9 ns of skew).
set block [ord::get_db_block]
set ::clock_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set slew_limit $::env(XPIC_CLOCK_SLEW)

proc tree_buffer {inst} {
    set output [$inst findITerm X]
    return [expr {[[$inst getMaster] getName] in $::clock_sizes && $output ne "NULL" && [$output getNet] ne "NULL"
        && [[$output getNet] getSigType] eq "CLOCK"}]
}

# height above the leaves, 0 for a buffer that drives no tree buffer and no
# clock gate: a gate's branch lies behind it, so a buffer in front of a gate
# is no leaf (r21: sized down, it made one gate's registers the latest, 1.862 ns)
proc tree_height {inst} {
    if {[info exists ::clock_height($inst)]} {
        return $::clock_height($inst)
    }
    set height 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && ([tree_buffer $load] || [[$load getMaster] getName] eq "sg13g2_slgcp_1")} {
            set height [expr {max($height, [tree_height_of $load] + 1)}]
        }
    }
    set ::clock_height($inst) $height
    return $height
}

proc tree_height_of {inst} {
    if {[tree_buffer $inst]} {
        return [tree_height $inst]
    }
    set net [[$inst findITerm GCLK] getNet]
    set height 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [tree_buffer [$iterm getInst]]} {
                set height [expr {max($height, [tree_height [$iterm getInst]] + 1)}]
            }
        }
    }
    return $height
}

array unset ::clock_height
set sized {}
foreach inst [$block getInsts] {
    if {[tree_buffer $inst] && [tree_height $inst] < $::env(XPIC_CLOCK_SIZE_LEVELS)} {
        lappend sized [list $inst $::clock_height($inst)]
    }
}
set sized [lsort -integer -index 1 $sized]

proc fit_size {inst limit} {
    set pin [get_pins [$inst getName]/X]
    foreach size $::clock_sizes {
        $inst swapMaster [[ord::get_db] findMaster $size]
        if {[get_property $pin slew_max] <= $limit} {
            return $size
        }
    }
    return $size
}

foreach entry $sized {
    fit_size [lindex $entry 0] $slew_limit
}

# from the top down, larger where the level above left the slew too high
set raised 0
foreach entry [lreverse $sized] {
    set inst [lindex $entry 0]
    set pin [get_pins [$inst getName]/X]
    if {[get_property $pin slew_max] > $slew_limit} {
        set index [lsearch $::clock_sizes [[$inst getMaster] getName]]
        foreach size [lrange $::clock_sizes $index end] {
            $inst swapMaster [[ord::get_db] findMaster $size]
            if {[get_property $pin slew_max] <= $slew_limit} {
                break
            }
        }
        incr raised
    }
}

set chosen [dict create]
foreach entry $sized {
    dict incr chosen "level [lindex $entry 1] [[[lindex $entry 0] getMaster] getName]"
}
puts "clock sizes: [llength $sized] buffers in the lowest $::env(XPIC_CLOCK_SIZE_LEVELS) levels, $raised raised again"
dict for {key count} $chosen {
    puts "clock sizes: $key $count"
}
