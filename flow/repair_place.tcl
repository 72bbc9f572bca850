# ----------------------------------------------------------------------------
# repair_place.tcl  Setup repair to the placement margin
# ----------------------------------------------------------------------------
# Placement holds the set-up's margin for the slack that the later stages
# lose before sign-off.
source $::env(SETUP_DIR)/margins.tcl
repair_timing -setup -setup_margin $::setup_margin_ns(place) -verbose
