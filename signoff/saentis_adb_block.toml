# -----------------------------------------------------------------------------
# saentis_adb_block.toml  Sign-off entries shared by both speed grades
# -----------------------------------------------------------------------------
# About 110,000 cells with fill and taps, over the size for which the
# tools' time-outs are set
patience = 3

[files]
synth = "build/saentis_adb/synth.v"
def   = "build/saentis_adb/final.def"
gds   = "build/saentis_adb/final.gds"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]
# The flow's copy of the kit's abstract, with an antenna gate area on every
# input pin
lef   = "build/saentis_adb/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------
[[timing.macro_pin]]
name   = ["g_bank*.u_bank.u_sram/addr0*", "g_bank*.u_bank.u_sram/addr1*", "g_bank*.u_bank.u_sram/wmask0*"]
reason = "the SRAM view's 0.04 ns slew limit on its address and mask pins is met by no cell of the kit at the slow corner, so these pins are held to the SDC's maximum transition of 0.75 ns"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches eight chains after the first global placement, and the RTL declares the scan ports with the outputs tied low"

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# The spare gates and flops have their inputs tied and their outputs open.
# The structure check reads the layout's netlist with the spares in and finds
# no constant output on them, since their outputs drive nothing, so they need
# no [[allow]]: entries for them matched no finding and failed the check in
# the first record run of release 2.0 (Saentis-ADB layout, section 2.1).

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
# In test mode the reset synchronizers pass the reset ports straight through,
# so the reset entry covers the functional mode alone.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["shift"]
reason = "in test mode the reset synchronizers pass the reset ports straight to the flops, so that the pins control the resets during scan"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
to     = ["u_reset_sync_core.stage", "u_reset_sync_fabric.stage"]
modes  = ["func"]
reason = "each reset port is an asynchronous input to the two-flop reset synchronizer of its domain, which acts on assertion and release (passed through in test mode), so it is bounded by a datapath delay and has no hold check"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress_fifo.read_gray", "u_ingress_fifo.write_gray", "u_response_fifo.read_gray", "u_response_fifo.write_gray"]
stages = 3
reason = "Gray-coded FIFO pointers, each bit through a three-stage synchronizer (u_sync_read_pointer, u_sync_write_pointer)"

[[crossing]]
scheme = "synchroniser"
from   = ["core_ready", "core_settled", "u_ingress_control.settled", "fabric_cleared"]
reason = "the reset handshakes and the core ready status, single bits that cross through two-stage synchronizers: the core's settled flag, which the core reset clears, through u_sync_core_reset, the fabric side's settled flag, which the fabric reset clears, through u_sync_fabric_reset, the fabric side's acknowledgement of the core flag through u_sync_fabric_cleared, and the core ready status through u_sync_core_ready"

[[crossing]]
scheme = "qualified"
from   = ["u_ingress_fifo.storage", "u_response_fifo.storage"]
to     = ["u_ingress_fifo.out_data", "u_response_fifo.out_data"]
reason = "FIFO words are read from storage under the synchronized write pointer, so a word is stable whenever the other side reads it"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# The chip's grid feeds the block's met5 straps where they cross the west and
# east core edges, so each strap is fed at both ends and nowhere between.
[power]
sources.VDD = [
  ["met5", 5.0, 32.64], ["met5", 2843.78, 32.64], ["met5", 5.0, 59.84], ["met5", 2843.78, 59.84],
  ["met5", 5.0, 87.04], ["met5", 2843.78, 87.04], ["met5", 5.0, 114.24], ["met5", 2843.78, 114.24],
  ["met5", 5.0, 141.44], ["met5", 2843.78, 141.44], ["met5", 5.0, 168.64], ["met5", 2843.78, 168.64],
  ["met5", 5.0, 195.84], ["met5", 2843.78, 195.84], ["met5", 5.0, 223.04], ["met5", 2843.78, 223.04],
  ["met5", 5.0, 250.24], ["met5", 2843.78, 250.24], ["met5", 5.0, 277.44], ["met5", 2843.78, 277.44],
  ["met5", 5.0, 304.64], ["met5", 2843.78, 304.64], ["met5", 5.0, 331.84], ["met5", 2843.78, 331.84],
  ["met5", 5.0, 359.04], ["met5", 2843.78, 359.04], ["met5", 5.0, 386.24], ["met5", 2843.78, 386.24],
  ["met5", 5.0, 413.44], ["met5", 2843.78, 413.44], ["met5", 5.0, 440.64], ["met5", 2843.78, 440.64],
  ["met5", 5.0, 467.84], ["met5", 2843.78, 467.84], ["met5", 5.0, 495.04], ["met5", 2843.78, 495.04],
  ["met5", 5.0, 522.24], ["met5", 2843.78, 522.24], ["met5", 5.0, 549.44], ["met5", 2843.78, 549.44],
  ["met5", 5.0, 576.64], ["met5", 2843.78, 576.64], ["met5", 5.0, 603.84], ["met5", 2843.78, 603.84],
  ["met5", 5.0, 631.04], ["met5", 2843.78, 631.04], ["met5", 5.0, 658.24], ["met5", 2843.78, 658.24],
  ["met5", 5.0, 685.44], ["met5", 2843.78, 685.44], ["met5", 5.0, 712.64], ["met5", 2843.78, 712.64],
  ["met5", 5.0, 739.84], ["met5", 2843.78, 739.84], ["met5", 5.0, 767.04], ["met5", 2843.78, 767.04],
  ["met5", 5.0, 794.24], ["met5", 2843.78, 794.24], ["met5", 5.0, 821.44], ["met5", 2843.78, 821.44],
  ["met5", 5.0, 848.64], ["met5", 2843.78, 848.64], ["met5", 5.0, 875.84], ["met5", 2843.78, 875.84],
  ["met5", 5.0, 903.04], ["met5", 2843.78, 903.04], ["met5", 5.0, 930.24], ["met5", 2843.78, 930.24],
  ["met5", 5.0, 957.44], ["met5", 2843.78, 957.44], ["met5", 5.0, 984.64], ["met5", 2843.78, 984.64],
  ["met5", 5.0, 1011.84], ["met5", 2843.78, 1011.84], ["met5", 5.0, 1039.04], ["met5", 2843.78, 1039.04],
  ["met5", 5.0, 1066.24], ["met5", 2843.78, 1066.24], ["met5", 5.0, 1093.44], ["met5", 2843.78, 1093.44],
  ["met5", 5.0, 1120.64], ["met5", 2843.78, 1120.64], ["met5", 5.0, 1147.84], ["met5", 2843.78, 1147.84],
  ["met5", 5.0, 1175.04], ["met5", 2843.78, 1175.04], ["met5", 5.0, 1202.24], ["met5", 2843.78, 1202.24],
  ["met5", 5.0, 1229.44], ["met5", 2843.78, 1229.44], ["met5", 5.0, 1256.64], ["met5", 2843.78, 1256.64],
  ["met5", 5.0, 1283.84], ["met5", 2843.78, 1283.84], ["met5", 5.0, 1311.04], ["met5", 2843.78, 1311.04],
  ["met5", 5.0, 1338.24], ["met5", 2843.78, 1338.24], ["met5", 5.0, 1365.44], ["met5", 2843.78, 1365.44],
  ["met5", 5.0, 1392.64], ["met5", 2843.78, 1392.64], ["met5", 5.0, 1419.84], ["met5", 2843.78, 1419.84],
  ["met5", 5.0, 1447.04], ["met5", 2843.78, 1447.04], ["met5", 5.0, 1474.24], ["met5", 2843.78, 1474.24],
  ["met5", 5.0, 1501.44], ["met5", 2843.78, 1501.44], ["met5", 5.0, 1528.64], ["met5", 2843.78, 1528.64],
  ["met5", 5.0, 1555.84], ["met5", 2843.78, 1555.84], ["met5", 5.0, 1583.04], ["met5", 2843.78, 1583.04],
  ["met5", 5.0, 1610.24], ["met5", 2843.78, 1610.24], ["met5", 5.0, 1637.44], ["met5", 2843.78, 1637.44],
  ["met5", 5.0, 1664.64], ["met5", 2843.78, 1664.64], ["met5", 5.0, 1691.84], ["met5", 2843.78, 1691.84],
  ["met5", 5.0, 1719.04], ["met5", 2843.78, 1719.04], ["met5", 5.0, 1746.24], ["met5", 2843.78, 1746.24],
  ["met5", 5.0, 1773.44], ["met5", 2843.78, 1773.44], ["met5", 5.0, 1800.64], ["met5", 2843.78, 1800.64],
  ["met5", 5.0, 1827.84], ["met5", 2843.78, 1827.84], ["met5", 5.0, 1855.04], ["met5", 2843.78, 1855.04],
  ["met5", 5.0, 1882.24], ["met5", 2843.78, 1882.24], ["met5", 5.0, 1909.44], ["met5", 2843.78, 1909.44],
  ["met5", 5.0, 1936.64], ["met5", 2843.78, 1936.64], ["met5", 5.0, 1963.84], ["met5", 2843.78, 1963.84],
  ["met5", 5.0, 1991.04], ["met5", 2843.78, 1991.04], ["met5", 5.0, 2018.24], ["met5", 2843.78, 2018.24],
  ["met5", 5.0, 2045.44], ["met5", 2843.78, 2045.44], ["met5", 5.0, 2072.64], ["met5", 2843.78, 2072.64],
  ["met5", 5.0, 2099.84], ["met5", 2843.78, 2099.84], ["met5", 5.0, 2127.04], ["met5", 2843.78, 2127.04],
]
sources.VSS = [
  ["met5", 5.0, 19.04], ["met5", 2843.78, 19.04], ["met5", 5.0, 46.24], ["met5", 2843.78, 46.24],
  ["met5", 5.0, 73.44], ["met5", 2843.78, 73.44], ["met5", 5.0, 100.64], ["met5", 2843.78, 100.64],
  ["met5", 5.0, 127.84], ["met5", 2843.78, 127.84], ["met5", 5.0, 155.04], ["met5", 2843.78, 155.04],
  ["met5", 5.0, 182.24], ["met5", 2843.78, 182.24], ["met5", 5.0, 209.44], ["met5", 2843.78, 209.44],
  ["met5", 5.0, 236.64], ["met5", 2843.78, 236.64], ["met5", 5.0, 263.84], ["met5", 2843.78, 263.84],
  ["met5", 5.0, 291.04], ["met5", 2843.78, 291.04], ["met5", 5.0, 318.24], ["met5", 2843.78, 318.24],
  ["met5", 5.0, 345.44], ["met5", 2843.78, 345.44], ["met5", 5.0, 372.64], ["met5", 2843.78, 372.64],
  ["met5", 5.0, 399.84], ["met5", 2843.78, 399.84], ["met5", 5.0, 427.04], ["met5", 2843.78, 427.04],
  ["met5", 5.0, 454.24], ["met5", 2843.78, 454.24], ["met5", 5.0, 481.44], ["met5", 2843.78, 481.44],
  ["met5", 5.0, 508.64], ["met5", 2843.78, 508.64], ["met5", 5.0, 535.84], ["met5", 2843.78, 535.84],
  ["met5", 5.0, 563.04], ["met5", 2843.78, 563.04], ["met5", 5.0, 590.24], ["met5", 2843.78, 590.24],
  ["met5", 5.0, 617.44], ["met5", 2843.78, 617.44], ["met5", 5.0, 644.64], ["met5", 2843.78, 644.64],
  ["met5", 5.0, 671.84], ["met5", 2843.78, 671.84], ["met5", 5.0, 699.04], ["met5", 2843.78, 699.04],
  ["met5", 5.0, 726.24], ["met5", 2843.78, 726.24], ["met5", 5.0, 753.44], ["met5", 2843.78, 753.44],
  ["met5", 5.0, 780.64], ["met5", 2843.78, 780.64], ["met5", 5.0, 807.84], ["met5", 2843.78, 807.84],
  ["met5", 5.0, 835.04], ["met5", 2843.78, 835.04], ["met5", 5.0, 862.24], ["met5", 2843.78, 862.24],
  ["met5", 5.0, 889.44], ["met5", 2843.78, 889.44], ["met5", 5.0, 916.64], ["met5", 2843.78, 916.64],
  ["met5", 5.0, 943.84], ["met5", 2843.78, 943.84], ["met5", 5.0, 971.04], ["met5", 2843.78, 971.04],
  ["met5", 5.0, 998.24], ["met5", 2843.78, 998.24], ["met5", 5.0, 1025.44], ["met5", 2843.78, 1025.44],
  ["met5", 5.0, 1052.64], ["met5", 2843.78, 1052.64], ["met5", 5.0, 1079.84], ["met5", 2843.78, 1079.84],
  ["met5", 5.0, 1107.04], ["met5", 2843.78, 1107.04], ["met5", 5.0, 1134.24], ["met5", 2843.78, 1134.24],
  ["met5", 5.0, 1161.44], ["met5", 2843.78, 1161.44], ["met5", 5.0, 1188.64], ["met5", 2843.78, 1188.64],
  ["met5", 5.0, 1215.84], ["met5", 2843.78, 1215.84], ["met5", 5.0, 1243.04], ["met5", 2843.78, 1243.04],
  ["met5", 5.0, 1270.24], ["met5", 2843.78, 1270.24], ["met5", 5.0, 1297.44], ["met5", 2843.78, 1297.44],
  ["met5", 5.0, 1324.64], ["met5", 2843.78, 1324.64], ["met5", 5.0, 1351.84], ["met5", 2843.78, 1351.84],
  ["met5", 5.0, 1379.04], ["met5", 2843.78, 1379.04], ["met5", 5.0, 1406.24], ["met5", 2843.78, 1406.24],
  ["met5", 5.0, 1433.44], ["met5", 2843.78, 1433.44], ["met5", 5.0, 1460.64], ["met5", 2843.78, 1460.64],
  ["met5", 5.0, 1487.84], ["met5", 2843.78, 1487.84], ["met5", 5.0, 1515.04], ["met5", 2843.78, 1515.04],
  ["met5", 5.0, 1542.24], ["met5", 2843.78, 1542.24], ["met5", 5.0, 1569.44], ["met5", 2843.78, 1569.44],
  ["met5", 5.0, 1596.64], ["met5", 2843.78, 1596.64], ["met5", 5.0, 1623.84], ["met5", 2843.78, 1623.84],
  ["met5", 5.0, 1651.04], ["met5", 2843.78, 1651.04], ["met5", 5.0, 1678.24], ["met5", 2843.78, 1678.24],
  ["met5", 5.0, 1705.44], ["met5", 2843.78, 1705.44], ["met5", 5.0, 1732.64], ["met5", 2843.78, 1732.64],
  ["met5", 5.0, 1759.84], ["met5", 2843.78, 1759.84], ["met5", 5.0, 1787.04], ["met5", 2843.78, 1787.04],
  ["met5", 5.0, 1814.24], ["met5", 2843.78, 1814.24], ["met5", 5.0, 1841.44], ["met5", 2843.78, 1841.44],
  ["met5", 5.0, 1868.64], ["met5", 2843.78, 1868.64], ["met5", 5.0, 1895.84], ["met5", 2843.78, 1895.84],
  ["met5", 5.0, 1923.04], ["met5", 2843.78, 1923.04], ["met5", 5.0, 1950.24], ["met5", 2843.78, 1950.24],
  ["met5", 5.0, 1977.44], ["met5", 2843.78, 1977.44], ["met5", 5.0, 2004.64], ["met5", 2843.78, 2004.64],
  ["met5", 5.0, 2031.84], ["met5", 2843.78, 2031.84], ["met5", 5.0, 2059.04], ["met5", 2843.78, 2059.04],
  ["met5", 5.0, 2086.24], ["met5", 2843.78, 2086.24], ["met5", 5.0, 2113.44], ["met5", 2843.78, 2113.44],
]

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------
# Planted design bugs, each caught by some run of the bench
[[fault]]
patch = "tests/faults/pixel_credits_above_fifo.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pixel_extra_lane_stage.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pixel_frame_end_unqualified.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pixel_held_hit_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pixel_host_hit_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pixel_row_filled_early.patch"
fails = "bench"

# Bench checks of their own stimulus, each broken by a bench change
[[fault]]
name    = "held_writes_unaimed"
build   = "patch -p1 -s -i tests/cases/held_writes_unaimed.patch"
command = "make -s sim TEST=host_write SIM_THREADS=2"
says    = "no write met a held or a deferred fetch"

[[fault]]
name    = "commit_second_alone"
build   = "patch -p1 -s -i tests/cases/commit_second_alone.patch"
command = "make -s sim TEST=commit SIM_THREADS=2"
says    = "a read behind a second COMMIT was answered"

[[fault]]
name    = "commit_sweep_short"
build   = "patch -p1 -s -i tests/cases/commit_sweep_short.patch"
command = "make -s sim TEST=commit SIM_THREADS=2"
says    = "so no trial met the commit"

[[fault]]
name    = "commit_new_set_shifted"
build   = "patch -p1 -s -i tests/cases/commit_new_set_shifted.patch"
command = "make -s sim TEST=commit SIM_THREADS=2"
says    = "so the frame fits neither set"

# SRAM model with a read bit stuck low
[[fault]]
name    = "sram_stuck_bit"
build   = "cp tests/cases/sram_stuck_bit.sv tb/sram/sky130_sram_2kbyte_1rw1r_32x512_8.sv"
command = "make -s sim TEST=workload SIM_THREADS=2"
says    = "ERROR frame 1 (full steering) pixel"

# Four-state reset run on the RTL
[[fault]]
name    = "four_state_unreset_valid"
build   = "patch -p1 -s -i tests/cases/four_state_unreset_valid.patch"
command = "make -s four-state-rtl CHECK_PINNED= CHECK_THREADS=2"
says    = "fail: pix_valid is x or z"

# Margin coverage, judged on the committed table alone, since this run's own
# row needs its report. The set-up is made before a margin file is replaced,
# so that the check does not write it afresh.
[[fault]]
name    = "margin_coverage_uncovered"
build   = "cp tests/cases/margin_coverage_uncovered.tsv runs/stage_wns.tsv"
command = "make -s setup && python3 scripts/margin_coverage.py check"
says    = "the cts margin of 0.35 ns misses a loss of 0.760 ns"

[[fault]]
name    = "margin_coverage_two_runs"
build   = "cp tests/cases/margin_coverage_two_runs.tsv runs/stage_wns.tsv"
command = "make -s setup && python3 scripts/margin_coverage.py check"
says    = "the record needs the sign-off run and the two before it"

[[fault]]
name    = "margin_coverage_unreadable"
build   = "cp tests/cases/margin_coverage_unreadable.tsv runs/stage_wns.tsv"
command = "make -s setup && python3 scripts/margin_coverage.py check"
says    = "a slack that is not a number"

[[fault]]
name    = "margin_coverage_hold_uncovered"
build   = "cp tests/cases/margin_coverage_hold_uncovered.tsv runs/stage_wns.tsv"
command = "make -s setup && python3 scripts/margin_coverage.py check"
says    = "the routed hold margin of 0.05 ns misses a shift loss of 0.080 ns"

[[fault]]
name    = "margins_unreadable"
build   = "make -s setup && cp tests/cases/margins_unreadable.tcl build/setup/margins.tcl"
command = "make -s setup && python3 scripts/margin_coverage.py check"
says    = "unreadable line 'set setup_margin(grt)"

# Scan shift through the placed netlist. The netlist and chain list are named
# by relative paths, for which make has no rule, so that nothing of the
# layout is built again in the copy.
[[fault]]
name    = "scan_shift_swapped"
needs   = ["build/checks/place.v", "build/saentis_adb/scan_chains.tsv"]
build   = "python3 tests/cases/scan_shift_faults.py swap --chains build/saentis_adb/scan_chains.tsv --netlist build/checks/place.v --out build/checks/swapped.v && mv build/checks/swapped.v build/checks/place.v"
command = "make -s scan-shift CHECK_NETLIST=build/checks/place.v CHECK_CHAINS=build/saentis_adb/scan_chains.tsv CHECK_PINNED= CHECK_THREADS=2"
says    = "fail: chain 2: closest fit: the pattern of chain 5"

[[fault]]
name    = "scan_shift_inverted"
needs   = ["build/checks/place.v", "build/saentis_adb/scan_chains.tsv"]
build   = "python3 tests/cases/scan_shift_faults.py invert --chains build/saentis_adb/scan_chains.tsv --netlist build/checks/place.v --out build/checks/inverted.v && mv build/checks/inverted.v build/checks/place.v"
command = "make -s scan-shift CHECK_NETLIST=build/checks/place.v CHECK_CHAINS=build/saentis_adb/scan_chains.tsv CHECK_PINNED= CHECK_THREADS=2"
says    = "fail: chain 3: closest fit: the inverted pattern of chain 3"

[[fault]]
name    = "scan_shift_dropped"
needs   = ["build/checks/place.v", "build/saentis_adb/scan_chains.tsv"]
build   = "python3 tests/cases/scan_shift_faults.py drop --chains build/saentis_adb/scan_chains.tsv --out build/saentis_adb/dropped.tsv && mv build/saentis_adb/dropped.tsv build/saentis_adb/scan_chains.tsv"
command = "make -s scan-shift CHECK_NETLIST=build/checks/place.v CHECK_CHAINS=build/saentis_adb/scan_chains.tsv CHECK_PINNED= CHECK_THREADS=2"
says    = "fail: chain 4: closest fit: the pattern of chain 4"

# Floorplan check on the placed DEF, with every input of the bad case put in
# place of the block's own
[[fault]]
name    = "floorplan_bad"
needs   = ["build/saentis_adb/place.def", "build/saentis_adb/scan_chains.tsv", "build/saentis_adb/synth/synth_area.txt"]
build   = "cp tests/cases/floorplan_bad/place.def tests/cases/floorplan_bad/scan_chains.tsv build/saentis_adb/ && cp tests/cases/floorplan_bad/synth_area.txt build/saentis_adb/synth/ && cp tests/cases/floorplan_bad/config.mk flow/config.mk"
command = "env PLACED_DEF=build/saentis_adb/place.def SCAN_CHAINS=build/saentis_adb/scan_chains.tsv SYNTH_AREA=build/saentis_adb/synth/synth_area.txt FLOW_CONFIG=flow/config.mk openroad -exit scripts/check_floorplan.tcl"
says    = "not 4:3 within 0.5 %"

# The fabric reset handshake of release 1.1, with ECO 1's fix taken out
[[fault]]
patch = "tests/faults/eco1_fix_out.patch"
fails = "bench"

# The core reset handshake of release 2.1, with ECO 2 taken out
[[fault]]
patch = "tests/faults/eco2_out.patch"
fails = "bench"

# in_ready free of the acknowledgement again (design review, row K1)
[[fault]]
patch = "tests/faults/eco2_acknowledge_out.patch"
fails = "bench"

# in_ready held by fabric_cleared alone, the first form of row K16's fix
[[fault]]
patch = "tests/faults/eco2_cleared_alone.patch"
fails = "bench"

# -----------------------------------------------------------------------------
# Alignment bench
# -----------------------------------------------------------------------------
# Every alignment of the two clocks for the stale acknowledgement cases of
# the core reset (design review, rows K1 and K16), at the grade's period,
# which sign-off appends
[[extra_bench]]
top       = "adb_alignment_tb"
files     = ["model/adb_model_pkg.sv", "tb/adb_tb_pkg.sv", "tb/alignment_tb.sv"]
plusargs  = ["+cases=k1,k16_test", "+cases=k16_function"]
timescale = "1ns/1ps"

# Left out:
# - The SRAM model's collision case is a bench of its own that must provoke
#   the model's report. It has no clean form to pass, and the arbiter faults
#   above already reach that check through the bench.
# - The two planted changes of the bench's fault target, a comment alone and
#   a copy that does not build, test that target, whose work the faults
#   check does here.
# - The clock insertion case is a small tree timed on placement parasitics,
#   which does not stand in for the final layout's DEF and parasitics. It
#   runs in CI as check_clock_case.
# - The hand-off and RC correlation cases need hand-off views and extracted
#   parasitics of a final layout, which a partial run does not leave. They
#   run as check_handoff_case and through the judge of rc_correlation.py.
# - The margin coverage row case reads a finished layout run's stage
#   metrics and sign-off report, which a copy does not hold.
