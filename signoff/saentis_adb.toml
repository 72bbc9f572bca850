# -----------------------------------------------------------------------------
# saentis_adb.toml  Sign-off at the specification's 80 MHz
# -----------------------------------------------------------------------------
include = ["signoff/saentis_adb.limits.toml", "signoff/saentis_adb_block.toml"]
design  = "design.json"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "12.5" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "12.5" }

# -----------------------------------------------------------------------------
# Power goals
# -----------------------------------------------------------------------------
# The clock network at tt_025C_1v80 on the workload activity, and the block
# at r20's 159.52 mW less its clock network's excess over 35.0 mW (11.41 mW),
# plus 1.0 mW for the spare cells and the shift-mode hold buffers, as the
# layout document derives them (Saentis-ADB layout, section 3.5).
[[goal]]
figure = "clock_power_mw"
max    = 35.0

[[goal]]
figure = "power_mw"
max    = 149.1

