# ----------------------------------------------------------------------------
# eco2_database.tcl  Database of the ECO's spliced DEF
# ----------------------------------------------------------------------------
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(INPUT_DEF)
write_db $::env(OUTPUT_DB)
