# ----------------------------------------------------------------------------
# flow.sdc  Layout constraints with shift hold paths live
# ----------------------------------------------------------------------------
# The layout flow repairs against these constraints at every stage. Sign-off
# judges each mode with its own file (func.sdc, shift.sdc).

source $::env(REPO_DIR)/constraints/func.sdc

# ----------------------------------------------------------------------------
# Scan paths
# ----------------------------------------------------------------------------
# Function mode holds scan_en low, which leaves the chains and the scan
# inputs untimed, so hold repair would never see shift mode's paths. With
# the enable free, every flop is timed through both its data and its scan
# input, and each stage's hold report covers both modes. test_mode stays low
# for the reset and SRAM select bypasses, whose shift paths have no hold
# check.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]

# The scan inputs get shift mode's minimum delays alone, so that setup on
# them is left to sign-off's shift mode at 20 MHz.
set_input_delay {*}$core_outside   -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[7]}]
