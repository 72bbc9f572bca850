# ----------------------------------------------------------------------------
# handoff_liberty.tcl  Timing view of one corner for the hand-off
# ----------------------------------------------------------------------------
# Each corner gets a session of its own. With several corners loaded, every
# view would carry the slow corner's clock-to-output and hide hold misses at
# the chip.
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(HANDOFF_DB)
read_spef $::env(SPEF_FILE)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port budgets are taken against the built tree. The SDC is given without
# its set_driving_cell lines, so that no driver delay on a clock port enters
# the arcs of the model.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
set output_lib $::env(OUTPUT_FILE)
set library_name $::env(BLOCK)_$::env(CORNER)
write_timing_model -library_name $library_name -cell_name $::env(BLOCK) $output_lib.model

# The SRAM has a typical view only. The model's arcs end at the registers
# next to the ports, so none passes through a macro here, but the clock tree
# drives the macros' clock pins, whose load comes from that view. The note on
# estimates goes into the library's comment.
set note "Delays include the derates of the functional SDC. The SRAM macros\
  have a typical view only (TT, 1.8 V, 25 C), which is read at every corner,\
  so figures that depend on the macros, such as clock tree delays, are\
  estimates."
set input [open $output_lib.model r]
set text [read $input]
close $input
set comment_at [regexp -indices -line {^\s*comment\s*:\s*"[^"]*"\s*;} $text found]
if {$comment_at} {
  set text [string replace $text {*}$found "  comment : \"$note\";"]
} elseif {[regexp -indices -line {^library\s*\([^)]*\)\s*\{} $text found]} {
  set text [string replace $text {*}$found "[string range $text {*}$found]\n  comment : \"$note\";"]
} else {
  error "handoff_liberty.tcl: no library group in $output_lib.model"
}
set output [open $output_lib.new w]
puts -nonewline $output $text
close $output
file rename -force $output_lib.new $output_lib
file delete $output_lib.model

puts "handoff liberty $::env(CORNER): cell $::env(BLOCK) in library $library_name,\
  cells from [file tail $::env(CELL_LIB)], SRAM from [file tail $::env(SRAM_LIB)]"
