# ---------------------------------------------------------------------------
# margins_unreadable.tcl  Margin file whose global-route line is misnamed
# ---------------------------------------------------------------------------

set ::setup_margin_ns(place) 0.60
set ::setup_margin_ns(cts)   0.35
set setup_margin(grt)        0.20
