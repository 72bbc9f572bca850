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


# -----------------------------------------------------------------------------
# Faults of the grade
# -----------------------------------------------------------------------------
# The first form of row K16's fix, caught by the alignment bench at this
# grade's period
[[fault]]
name    = "eco2_cleared_alone_alignment"
build   = "patch -p1 -s -i tests/faults/eco2_cleared_alone.patch"
command = "make -s alignment-bench ALIGN_PERIODS=12.5 ALIGN_DIR=build/alignment-fault"
says    = "in_ready still low 4 fabric_clk, 8 core_clk and 6 fabric_clk edges after the last of core_rst_n high"
