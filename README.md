# Saentis-ADB

Saentis-ADB is the adaptive-driving-beam pattern generator of a DMD headlamp controller. It maps a 128x128 base light
distribution, held in eight 512x32 SRAMs, through the frame's homography onto a 1152x576 frame, interpolates two
pixels per clock in two bilinear lanes, attenuates them by a glare mask of up to 12 object boxes, and streams them to
the DMD formatter. Configuration and the distribution arrive in band on a 32-bit stream from the fabric clock domain.
It is one flat sky130hd block, `saentis_adb`, of about 38,000 cells and eight `sky130_sram_2kbyte_1rw1r_32x512_8`
macros, closed at 80 MHz.

![Routed saentis_adb, run r14, drawn by scripts/layout_picture.py without met5](doc/images/saentis_adb_r14.png)

## Targets and results

The table below sets the targets against the measured results. Figures marked s1 come from the first full sign-off
run (runs/signoff_s1.rst), which read the layout of run r14 (runs/runs.csv), made from commit 82162bf with the layout
scripts committed after it. Figures marked CI come from `make ci` in a clean clone of the commit named. Timing
through the SRAMs rests on their typical-only view with a 10% derate, so those paths are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock at ss_100C_1v60 | 80 MHz, setup slack >= 0 | +1.052 ns | s1 |
| Fabric clock | 50 MHz | met (slack >= 0 in all modes and corners) | s1 |
| Hold, fast corner included | >= 0 with 50 ps uncertainty | +0.101 ns | s1 |
| Core insertion delay | <= 3.5 ns | 3.279 ns | s1 |
| Core clock skew | <= 0.6 ns | 0.443 ns | s1 |
| Static IR drop per rail | <= 2% at 8 mW per macro | 0.35% | s1 |
| DRC and LVS | clean | 0 violations, LVS pass | s1 |
| Cells | about 37,000 | 38,032 synthesized with N_BOXES = 12 | s1 |
| Conflict-free throughput | 2 pixels per clock | 2.0000 | bench `test=nominal` |
| Band at full steering | >= 1.6 pixels per clock | 2.0000 | bench `test=workload` |
| Grant to pixel output | <= 10 cycles | 9 cycles, asserted in the RTL | bench, all runs |
| Outline | 4:3 at 45% starting utilization | 1.3333 at 45.00% | CI, floorplan check |
| Placed setup slack, ideal clocks, ss | >= -0.625 ns | +0.924 ns (core_clk), +4.912 ns (fabric_clk) | CI at 86819fa |
| Coverage, mutants | 90% lines and branches; 85% and 70% mutants | 100%, 100%; 96.7%, 100% | s1 |

## Status

Signed off: no. Run s1 passed 28 checks and failed two, listed in `signoff/pending` with their figures:

- electrical: eight buffers at the top of the `scan_en` tree reached 0.898 ns of slew against 0.75 ns.
- record: `runs/signoff.csv` has no recorded run yet, since only a full run with `--record` writes it.
- early placement (CI): 5.03% of the rows run over 15 um from a tap, against 2%. They are the row ends in the
  hard-blocked edge channels and mouths, which hold no cells; every placed cell lies within 15 um of a tap.

The RTL is frozen at commit 9bbd7e7 (runs/rtl_freeze.rst): a change to `rtl/` now needs a reason from a report, a
review finding or a failing test, named in its commit.

Closed: the full-size RTL, its reference model and testbench (12 runs), coverage and mutants; the constraints for both
modes; the technology set-up; the flow to GDS with scan, the designed clock tree, routing on met1 to met4, antenna
repair and fill; equivalence of the placed netlist to the RTL; the floorplan, scan shift, four-state and hand-off
checks. The layer RC lies within 3.35% of sign-off's extraction on the 200 worst setup paths and 0.75% on total capacitance
(runs/rc_correlation_s1.rst), and each stage's setup margin covers the loss to extracted sign-off on the runs in
runs/stage_wns.tsv (`make margin-coverage`). Open: the items above.

## Documents

| Document | Content |
|---|---|
| [doc/spec.rst](doc/spec.rst) | Specification: pixel function, architecture, memories, clocks, floorplan, budgets |
| [doc/interface.rst](doc/interface.rst) | Ports, packets, registers, frames, commit, resets and ordering rules |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, fixes and the runs that cover them |
| [doc/floorplan_outline.rst](doc/floorplan_outline.rst) | Outline derivation and bank sites |
| [doc/setup.rst](doc/setup.rst) | Technology set-up: don't-use list, clock cells, layer RC, margins |
| [doc/integration.rst](doc/integration.rst) | Assumptions for chip integration |
| [runs/](runs/) | Run table and run records |
| [tools/README.rst](tools/README.rst) | The synthesis, layout, simulation and equivalence tools, their versions and steps |

## Test

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command on the lock, the design description, the testbench, coverage and mutants; the
testbench's bad inputs; the flow through placement with scan stitched; the floorplan check and its bad input; the scan
shift and four-state checks; the equivalence check of the placed netlist against the RTL; and early sign-off on the
placed DEF. `make signoff`, outside CI, builds the layout to GDS from a clean checkout, runs the full sign-off command
and then the project's own checks on the final layout (clock insertion and skew, scan shift, four-state, hand-off
views, RC correlation, margin coverage). `make help` lists the other targets.

## Requirements

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD,
KLayout, Verilator, Python 3, the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros` in `$PDK_ROOT`, and
OpenROAD-flow-scripts in `$FLOW_HOME`. The synthesis, layout, simulation and equivalence tools and the steps each one
runs are listed in [tools/README.rst](tools/README.rst).
