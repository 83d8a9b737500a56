source $::env(XPIC_ROOT)/flow/scripts/handoff_load.tcl
set corner $::env(XPIC_CORNER)
handoff_load $::env(XPIC_STAGE) $corner

# the functional SDC as handed off, less its driving cells, which the model
# would count into every arc through the clock port. Only this corner is
# loaded, because with several write_timing_model can give one corner's model
# the clock to output of another. write_timing_model ignores the SDC's
# set_timing_derate, so the model carries no OCV until handoff_margin.tcl
# has margined it
read_sdc $::env(XPIC_HANDOFF)/check/xpic_func_model.sdc
set model $::env(XPIC_HANDOFF)/check/xpic_${corner}_raw.lib
write_timing_model -library_name xpic_$corner -cell_name xpic $model

# write_timing_model gives the supply ports as plain inputs; they are made
# pg_pins at the corner's voltage, so that the chip's tools see supplies
set file [open $model]
set text [read $file]
close $file
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    set kind [dict get {POWER primary_power GROUND primary_ground} [$bterm getSigType]]
    set name [$bterm getName]
    set level [expr {$kind eq "primary_power" ? $voltage : 0.0}]
    append supplies "  voltage_map ($name, $level);\n"
    set pin "pin(\"$name\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}"
    set pg "pg_pin(\"$name\") \{\n      pg_type : $kind;\n      voltage_name : \"$name\";\n    \}"
    if {[string first $pin $text] < 0} {
        error "no supply pin $name in $model"
    }
    set text [string map [list $pin $pg] $text]
}
regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1$supplies" text
set file [open $model w]
puts -nonewline $file $text
close $file

puts "handoff: [file tail $model]"
