# -----------------------------------------------------------------------------
# saentis_adb.toml  Sign-off configuration of the flat block
# -----------------------------------------------------------------------------
include = "signoff/saentis_adb.limits.toml"
design  = "design.json"

[files]
synth = "build/saentis_adb/synth.v"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]
