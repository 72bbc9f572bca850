# ----------------------------------------------------------------------------
# handoff_lef.tcl  Abstract LEF of the routed block
# ----------------------------------------------------------------------------
read_db $::env(HANDOFF_DB)

set output_lef $::env(OUTPUT_FILE)
write_abstract_lef -bloat_occupied_layers $output_lef.full

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
# The abstract blocks every layer in use over the whole die, the wells, li1
# and met5 included. The block's met5 holds only the supply straps, which are
# its supply pins, so an obstruction there would cover the pins that the
# chip's grid joins. Every layer of OBSTRUCTION_LAYERS keeps its obstruction
# and met5 loses it. The hand-off check holds each met5 shape of the GDS to a
# supply pin and every other layer in use to an obstruction.
set kept_layers $::env(OBSTRUCTION_LAYERS)
set input [open $output_lef.full r]
set output [open $output_lef.new w]
set in_obstruction 0
set keep_shape 1
set written {}
set dropped {}
while {[gets $input line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  set keyword [lindex $words 0]
  if {$keyword eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && $keyword eq "END"} {
    set in_obstruction 0
    set keep_shape 1
  } elseif {$in_obstruction && $keyword eq "LAYER"} {
    set layer [lindex $words 1]
    set keep_shape [expr {$layer in $kept_layers}]
    if {$keep_shape} { lappend written $layer } else { lappend dropped $layer }
  }
  if {$keep_shape} { puts $output $line }
}
close $input
close $output

foreach layer $kept_layers {
  if {$layer ni $written} {
    error "handoff_lef.tcl: the abstract has no obstruction on $layer"
  }
}
file rename -force $output_lef.new $output_lef
file delete $output_lef.full

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set signal_pins 0
set supply_pins 0
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} { incr supply_pins } else { incr signal_pins }
}
puts "handoff lef: $signal_pins signal and $supply_pins supply pins,\
  obstructions on [join $written {, }], left out on [join $dropped {, }]"
