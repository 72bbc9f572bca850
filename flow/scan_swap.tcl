# ----------------------------------------------------------------------------
# scan_swap.tcl  Scan twins for every flop
# ----------------------------------------------------------------------------
# Their scan pins stay open here; scan_stitch.tcl joins them after the first
# global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Twins
# ----------------------------------------------------------------------------
# Plain flop families and their scan families in sky130_fd_sc_hd.
set twins {
  dfxtp sdfxtp
  dfxbp sdfxbp
  dfrtp sdfrtp
  dfrtn sdfrtn
  dfrbp sdfrbp
  dfstp sdfstp
  dfsbp sdfsbp
  dfbbp sdfbbp
  dfbbn sdfbbn
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__)([a-z]+)_(\d+)$} $master_name -> prefix family size]} continue
  if {![dict exists $twins $family]} {
    if {[regexp {^e?df} $family]} { lappend missing $master_name }
    continue
  }

  # Take the twin of the same drive, else the nearest stronger or weaker one.
  set twin ""
  foreach candidate [list $size 2 1 4] {
    set twin [$db findMaster ${prefix}[dict get $twins $family]_$candidate]
    if {$twin ne "NULL"} break
  }
  if {$twin eq "NULL"} {
    lappend missing $master_name
    continue
  }
  # The twin has more pins, so it replaces the flop under the same name.
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin scan_swap_$swapped]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

if {[llength $missing]} {
  utl::error FLW 912 "No scan twin for [lsort -unique $missing]."
}
utl::info FLW 913 "Swapped $swapped flops for their scan twins."
