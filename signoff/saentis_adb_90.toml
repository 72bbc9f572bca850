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
