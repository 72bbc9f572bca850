# ----------------------------------------------------------------------------
# spare_database.tcl  Database of a spare ECO's spliced DEF
# ----------------------------------------------------------------------------
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(INPUT_DEF)
write_db $::env(OUTPUT_DB)
