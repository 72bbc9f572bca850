# ----------------------------------------------------------------------------
# handoff_netlist.tcl  Final netlist without tap and fill cells
# ----------------------------------------------------------------------------
read_db $::env(HANDOFF_DB)
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(OUTPUT_FILE)

set left_out 0
set written 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $::env(PHYSICAL_CELLS)} { incr left_out } else { incr written }
}
puts "handoff netlist: $written instances written, $left_out tap and fill cells left out"
