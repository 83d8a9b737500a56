source [file dirname [info script]]/common.tcl
foreach lef $::env(CHECK_LEF) {
    read_lef $lef
}
# layout tools read this netlist with the LEF alone, and the Liberty views
# have no supply pins
suppress_message ORD 2011
read_verilog $::env(CHECK_NETLIST)
link_design xpic
set block [ord::get_db_block]

set ports {}
foreach bterm [$block getBTerms] {
    lappend ports [list [$bterm getName] [string tolower [$bterm getIoType]]]
}
compare_ports $ports [design_ports {signal power ground}]

# every supply pin of every instance is on a supply port of its kind
set supplies {}
foreach use {power ground} {
    foreach pair [design_ports $use] {
        dict set supplies [lindex $pair 0] [string toupper $use]
    }
}
set cells 0
foreach inst [$block getInsts] {
    incr cells
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $supplies [$net getName]] || [dict get $supplies [$net getName]] ne $kind} {
            problem "[$inst getName]/[[$iterm getMTerm] getName] is not on a [string tolower $kind] port"
        }
    }
}
puts "netlist: $cells instances"
finish pg_netlist
