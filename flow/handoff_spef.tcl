# ----------------------------------------------------------------------------
# handoff_spef.tcl  Parasitics of one corner for the hand-off
# ----------------------------------------------------------------------------
read_db $::env(HANDOFF_DB)

# ----------------------------------------------------------------------------
# Cut resistance
# ----------------------------------------------------------------------------
# The extraction rules hold no via resistance. Every cut layer takes the
# value of the kit's nominal technology LEF at every corner, as sign-off's
# extraction does.
set cut_resistance [dict create]
set layer ""
set input [open $::env(CUT_LEF) r]
while {[gets $input line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    LAYER      { set layer [lindex $words 1]; set is_cut 0 }
    TYPE       { set is_cut [expr {[lindex $words 1] eq "CUT"}] }
    RESISTANCE { if {$layer ne "" && $is_cut} { dict set cut_resistance $layer [lindex $words 1] } }
    END        { if {[lindex $words 1] eq $layer} { set layer "" } }
  }
}
close $input

foreach tech_layer [[ord::get_db_tech] getLayers] {
  if {[$tech_layer getType] ne "CUT"} continue
  set name [$tech_layer getName]
  if {![dict exists $cut_resistance $name]} {
    error "handoff_spef.tcl: $::env(CUT_LEF) gives no resistance for the cut layer $name"
  }
  $tech_layer setResistance [dict get $cut_resistance $name]
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUTPUT_FILE)

puts "handoff spef $::env(CORNER): [llength [[ord::get_db_block] getNets]] nets,\
  rules [file tail $::env(RCX_RULES)], cuts [dict keys $cut_resistance]"
