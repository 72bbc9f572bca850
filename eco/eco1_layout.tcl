# ----------------------------------------------------------------------------
# eco1_layout.tcl  A functional ECO patch applied and routed on a routed
# database (written for ECO 1 on the release 1.1 layout; eco/eco.mk runs it)
# ----------------------------------------------------------------------------
read_db $::env(BASE_DB)
set block [ord::get_db_block]
set db    [ord::get_db]

# Start cells carry a mark, so that new cells can be told from them
foreach inst [$block getInsts] {
  $inst setUserFlag1
}

# Every start cell is locked while new cells are legalized, so that only new
# cells move.
proc legalize_new_cells {block} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getUserFlag1] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Room for the new cells
# ----------------------------------------------------------------------------
# Filler cells come out and go back in at the end. Metal fill on met1 to
# met4 comes out too, because the router would take it for obstructions.
# met5 and its fill stay as they are.
remove_fillers

set fill_removed 0
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] in {met1 met2 met3 met4}} {
    odb::dbFill_destroy $fill
    incr fill_removed
  }
}
puts "eco: $fill_removed metal fill shapes removed from met1 to met4"

# ----------------------------------------------------------------------------
# Routing set-up
# ----------------------------------------------------------------------------
source $::env(REPO_DIR)/flow/padding.tcl
set_global_routing_layer_adjustment met1 0.05
set_global_routing_layer_adjustment met2 0.00
set_global_routing_layer_adjustment met3 0.00
set_global_routing_layer_adjustment met4 0.00
set_routing_layers -signal met1-met4 -clock met3-met4
global_route -start_incremental

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
# The patch file lists registers replaced in their place, gates added, pins
# reconnected and gates removed. Every net whose pins change is kept, so that
# its wires can be taken up before routing.
set touched_nets {}
set new_insts {}

proc eco_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# The scan enable trees are dont_touch, which also refuses new pins.
proc attach {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc detach {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} return
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
}

proc touch {net} {
  if {$net ne "NULL"} {
    lappend ::touched_nets [$net getName]
  }
}

set patch [open $::env(PATCH_FILE) r]
set lines [split [read $patch] "\n"]
close $patch

set replaced 0
set added 0
set reconnected 0
set removed 0
foreach line $lines {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    replace {
      lassign $fields - old_name new_name master_name old_net new_net
      set old [$block findInst $old_name]
      if {$old eq "NULL"} { error "eco: register $old_name is not in the database" }
      set new [odb::dbInst_create $block [$db findMaster $master_name] $new_name]
      $new setOrient [$old getOrient]
      $new setLocation {*}[$old getLocation]
      $new setPlacementStatus PLACED
      foreach pin {CLK SCD SCE Q} {
        set net [[$old findITerm $pin] getNet]
        attach [$new findITerm $pin] $net
        touch $net
      }
      foreach iterm [$old getITerms] {
        touch [$iterm getNet]
        detach $iterm
      }
      odb::dbInst_destroy $old
      [$block findNet $old_net] rename $new_net
      lappend new_insts $new
      incr replaced
    }
    add {
      lassign $fields - name master_name connections
      set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
      foreach connection [split $connections " "] {
        lassign [split $connection "="] pin net_name
        set net [eco_net $block $net_name]
        attach [$inst findITerm $pin] $net
        touch $net
      }
      lappend new_insts $inst
      incr added
    }
    connect {
      lassign $fields - inst_name pin net_name
      set iterm [[$block findInst $inst_name] findITerm $pin]
      touch [$iterm getNet]
      detach $iterm
      set net [eco_net $block $net_name]
      attach $iterm $net
      touch $net
      incr reconnected
    }
    remove {
      lassign $fields - inst_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { error "eco: gate $inst_name is not in the database" }
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
        detach $iterm
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    default {
      error "eco: unreadable patch line: $line"
    }
  }
}
puts "eco: $replaced registers replaced, $added gates added, $reconnected pins reconnected, $removed gates removed"

# Nets that lost every pin
set dropped 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dropped
  }
}
puts "eco: $dropped nets without pins removed"

global_connect

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# A new gate starts at the mean of the placed cells that it connects to, in
# a few passes, since gates of one cone connect to each other.
proc placed_neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        lappend points [$other_inst getLocation]
      }
    }
  }
  return $points
}

for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_insts {
    if {[$inst isPlaced] && $pass < 3} continue
    set points [placed_neighbours $inst]
    if {$points eq {}} continue
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_insts {
  if {![$inst isPlaced]} { error "eco: [$inst getName] has no placed neighbour" }
}

legalize_new_cells $block

# ----------------------------------------------------------------------------
# Repair of the touched nets
# ----------------------------------------------------------------------------
# Reused nets of the start layout now drive new gates at some distance, and
# the new cone has the synthesis's drive strengths. repair_design buffers and
# sizes them. Every other net and every start cell is dont_touch meanwhile,
# so that the repair acts on the ECO's nets alone.
define_corners slow fast
read_liberty -corner slow $::env(STD_LIB)
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $::env(FAST_STD_LIB)
read_liberty -corner fast $::env(SRAM_LIB)
read_sdc $::env(SDC_FILE)
source $::env(SETUP_DIR)/layer_rc.tcl
estimate_parasitics -placement

set touched_set [dict create]
foreach name $touched_nets {
  dict set touched_set $name 1
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $touched_set [$net getName]]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
set held_insts {}
foreach inst [$block getInsts] {
  if {[$inst getUserFlag1] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
repair_design
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
legalize_new_cells $block
check_placement -verbose

# New cells, repair buffers among them, take their wires with them
set new_insts {}
foreach inst [$block getInsts] {
  if {![$inst getUserFlag1]} {
    lappend new_insts $inst
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
puts "eco: [llength $new_insts] cells new after repair"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set rerouted 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"

# Antennas are repaired on the detailed wires alone. On the global route
# the estimate covers every net of the block, and repair there would change
# nets that the ECO never touched.
global_route -end_incremental
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0

for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  puts "eco: antenna round $round, $violations nets in violation"
  if {$violations == 0} break
  repair_antennas -ratio_margin 30
  legalize_new_cells $block
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0
}
if {[check_antennas] != 0} {
  error "eco: antenna violations remain after three rounds"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
density_fill -rules $::env(FILL_RULES)

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
set touched [open $::env(OUTPUT_NETS) w]
puts $touched [join [lsort -unique $touched_nets] "\n"]
close $touched
