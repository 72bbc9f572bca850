# ----------------------------------------------------------------------------
# hold_eco.tcl  Last hold repair on the routed layout
# ----------------------------------------------------------------------------
source $::env(SETUP_DIR)/margins.tcl

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] { $inst setUserFlag1 }

define_corners slow fast
read_liberty -corner slow $::env(STD_LIB)
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $::env(FAST_STD_LIB)
read_liberty -corner fast $::env(SRAM_LIB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

source $::env(REPO_DIR)/flow/padding.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# Each corner with the kit's rules for it and the set-up's cut resistances,
# as sign-off extracts.
proc cut_resistances {corner} {
  set cuts {}
  set stream [open [file join $::env(SETUP_DIR) rc_$corner.tcl]]
  while {[gets $stream line] >= 0} {
    if {[regexp {^set_layer_rc\s.*-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
      lappend cuts $layer [expr {$kohm * 1e3}]
    }
  }
  close $stream
  if {![llength $cuts]} { error "hold_eco: rc_$corner.tcl sets no cut resistance" }
  return $cuts
}

define_process_corner -ext_model_index 0 X
proc extract {tag} {
  foreach corner {slow fast} {
    foreach {layer ohms} [cut_resistances $corner] {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::env(RULES_[string toupper $corner])
    set spef [file join $::env(SPEF_DIR) ${tag}_$corner.spef]
    write_spef $spef
    read_spef -corner $corner $spef
  }
}

proc worst {check corner} {
  set path [lindex [find_timing_paths -path_delay $check -corner $corner -sort_by_slack] 0]
  if {$path eq ""} { error "hold_eco: no $check path at the $corner corner" }
  get_property $path slack
}

proc report_stage {tag} {
  utl::info FLW 960 [format "Hold ECO, %s: hold %.3f ns at the fast corner, %.3f ns at the slow; setup %.3f ns at the slow corner." \
    $tag [worst min fast] [worst min slow] [worst max slow]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
extract before
report_stage before
remove_fillers

global_route -start_incremental
repair_timing -hold -hold_margin $::hold_margin_ns(route) -verbose

# Both modes hold test_mode constant, so no repair sees a slew on the nets
# that only it switches, while sign-off's slew check takes them all. The
# select net of both reset bypass multiplexers ran 0.9 mm from one inv_2 at
# 1.155 ns. Those nets get their slew and load repaired with test_mode free.
unset_case_analysis [get_ports test_mode]
repair_design -verbose
set_case_analysis 0 [get_ports test_mode]

# Only the new buffers move; every other cell is locked around legalization.
set locked {}
set added {}
foreach inst [$block getInsts] {
  if {![$inst getUserFlag1]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# The nets of each new buffer are routed again; every other route stays.
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
utl::info FLW 961 "Hold ECO: [llength $added] buffers added, [dict size $touched] nets routed again."

if {[llength $added]} {
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0
  if {[check_antennas] != 0} {
    repair_antennas -ratio_margin 30
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getUserFlag1] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0
    if {[check_antennas] != 0} { error "hold_eco: antenna violations remain after repair" }
  }
}
filler_placement $::env(FILL_CELLS)
global_connect

extract after
report_stage after
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
