# ----------------------------------------------------------------------------
# antenna_repair.tcl  Antenna repair on the global routes
# ----------------------------------------------------------------------------
# A margin of 30 % below the allowed ratios, since detailed routes run longer
# than their global guides.
repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
