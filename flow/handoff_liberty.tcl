# ----------------------------------------------------------------------------
# handoff_liberty.tcl  Timing view of one mode and corner for the hand-off
# ----------------------------------------------------------------------------
# Each mode and corner gets a session of its own. With several corners
# loaded, every view would carry the slow corner's clock-to-output and hide
# hold misses at the chip.
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(HANDOFF_DB)
read_spef $::env(SPEF_FILE)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The SDC is the mode's hand-off SDC without its set_driving_cell lines, so
# that no driver delay on a clock port enters the arcs of the model.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The block's derates are left out, because the chip applies its own on-chip
# variation to the model and would count them twice.
unset_timing_derate

# Test pins that the mode holds constant but that the chip drives get arcs.
foreach port $::env(FREE_PORTS) {
  unset_case_analysis [get_ports $port]
}

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
set output_lib $::env(OUTPUT_FILE)
set library_name $::env(BLOCK)_$::env(SET)_$::env(CORNER)
write_timing_model -library_name $library_name -cell_name $::env(BLOCK) $output_lib.model

# The SRAM has a typical view only. The function-mode arcs end at the
# registers next to the ports, so none passes through a macro, but the clock
# tree drives the macros' clock pins, whose load comes from that view, and in
# shift mode test_mode reaches the macros' chip selects. The note on
# estimates goes into the library's comment.
set note "Mode $::env(MODE) for $::env(GRADES), corner $::env(CORNER).\
  Delays carry none of the block's derates. The SRAM macros have a typical\
  view only (TT, 1.8 V, 25 C), which is read at every corner, so figures\
  that depend on the macros, such as clock tree delays, are estimates."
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

puts "handoff liberty $::env(SET) $::env(CORNER): mode $::env(MODE) for $::env(GRADES) (CORE_PERIOD\
  $::env(CORE_PERIOD)), cell $::env(BLOCK) in library $library_name,\
  cells from [file tail $::env(CELL_LIB)], SRAM from [file tail $::env(SRAM_LIB)],\
  no derates, free test pins: [expr {[llength $::env(FREE_PORTS)] ? $::env(FREE_PORTS) : {none}}]"
