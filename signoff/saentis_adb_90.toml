# -----------------------------------------------------------------------------
# saentis_adb_90.toml  Sign-off of the 90 MHz speed grade
# -----------------------------------------------------------------------------
include = ["signoff/saentis_adb_90.limits.toml", "signoff/saentis_adb_block.toml"]
# design.json with the core clock at 11.111 ns, which the bench runs at,
# written by scripts/grade_design.py (make design-90)
design  = "design_90.json"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "11.111" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "11.111" }

# -----------------------------------------------------------------------------
# Power goals
# -----------------------------------------------------------------------------
# The 80 MHz goals carried to 90 MHz: the clock network's power is dynamic
# and takes 9/8, the macros take the 2.7 % that the layout's own figures at
# both grades show, and the rest of the block's dynamic power takes 9/8
# (Saentis-ADB layout, section 3.5).
[[goal]]
figure = "clock_power_mw"
max    = 39.4

[[goal]]
figure = "power_mw"
max    = 159.7

# -----------------------------------------------------------------------------
# Faults of the grade
# -----------------------------------------------------------------------------
# The first form of row K16's fix, caught by the alignment bench at this
# grade's period
[[fault]]
name    = "eco2_cleared_alone_alignment"
build   = "patch -p1 -s -i tests/faults/eco2_cleared_alone.patch"
command = "make -s alignment-bench ALIGN_PERIODS=11.111 ALIGN_DIR=build/alignment-fault"
says    = "in_ready still low 4 fabric_clk, 8 core_clk and 6 fabric_clk edges after the last of core_rst_n high"
