# ----------------------------------------------------------------------------
# pdn.tcl  Power grid of the core and the banks
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$}  -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$}  -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# met1 rails, met4 straps in the spine and channels (the banks block met4),
# and met5 straps across the whole core, which are the block's supply pins.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe  -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe  -grid core_grid -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe  -grid core_grid -layer met5 -width 1.60 -pitch 27.20 -offset 13.60
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# Each met5 strap that crosses a bank's met4 ring gets vias there.
define_pdn_grid -name bank_grid -voltage_domains CORE -macro \
  -cells $::env(SRAM_NAME) -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid bank_grid -layers {met4 met5}
