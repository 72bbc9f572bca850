# ----------------------------------------------------------------------------
# pins.tcl  Port sides and the core clock pin
# ----------------------------------------------------------------------------
source $::env(REPO_DIR)/flow/plan.tcl

# ----------------------------------------------------------------------------
# North: ingress, response, fabric clock and reset
# ----------------------------------------------------------------------------
# Spread over the spine, where the decoder and both FIFOs sit.
set_io_pin_constraint -region [format "top:%.2f-%.2f" $west_right $east_left] -pin_names {
  in_valid in_data[*] in_last in_ready
  rsp_valid rsp_data[*] rsp_last rsp_ready
  fabric_clk fabric_rst_n
}

# ----------------------------------------------------------------------------
# East: pixel port and frame sync
# ----------------------------------------------------------------------------
# Facing the east P0 gap, through which the output stage reaches the edge.
lassign $p0 p0_bottom p0_top
set_io_pin_constraint -region [format "right:%.2f-%.2f" $p0_bottom $p0_top] -pin_names {
  pix_valid pix_data[*] pix_sof pix_eol pix_ready frame_sync
}

# ----------------------------------------------------------------------------
# South: core clock and reset, test
# ----------------------------------------------------------------------------
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $west_right $east_left] -pin_names {
  core_rst_n test_mode scan_en scan_in[*] scan_out[*]
}

# The core clock enters at the middle of the south edge, under the trunk.
set clock_x [expr {round(($core_left + $core_right) / 2.0 / 0.46) * 0.46 + 0.23}]
place_pin -pin_name core_clk -layer met2 -location [list $clock_x $core_bottom] -force_to_die_boundary
