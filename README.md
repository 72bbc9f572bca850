# Saentis-ADB

Saentis-ADB is the adaptive-driving-beam pattern generator of a DMD headlamp controller. It maps a 128x128 base light
distribution, held in eight 512x32 SRAMs, through the frame's homography onto a 1152x576 frame, interpolates two
pixels per clock in two bilinear lanes, attenuates them by a glare mask of up to 12 object boxes, and streams them to
the DMD formatter. Configuration and the distribution arrive in band on a 32-bit stream from the fabric clock domain.
It is one flat sky130hd block, `saentis_adb`, of about 38,000 cells and eight `sky130_sram_2kbyte_1rw1r_32x512_8`
macros, closed at 80 MHz.

![Routed saentis_adb, run r16, drawn by scripts/layout_picture.py (make picture) without met5](doc/images/saentis_adb_r16.png)

## Targets and results

The table below sets the targets against the measured results. Figures marked r16 come from the full sign-off run on
the layout of run r16 (runs/signoff_full.rst), which the layout scripts at commit 86819fa rebuild from a clean clone
(`make final` gave the same final DEF there). Figures marked CI come from `make ci` in a clean clone of 86819fa.
Timing through the SRAMs rests on their typical-only view with a 10% derate, so those paths are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock at ss_100C_1v60 | 80 MHz, setup slack >= 0 | +1.145 ns | r16 |
| Fabric clock | 50 MHz | met, setup slack >= 0 in both modes at every corner | r16 |
| Hold, fast corner included | >= 0 with 50 ps uncertainty | +0.081 ns | r16 |
| Core insertion delay, every flop and macro pin | <= 3.5 ns | 2.953 to 3.370 ns | r16, `make check_clock` |
| Core clock skew | <= 0.6 ns | 0.417 ns (sign-off: 0.385 ns) | r16, `make check_clock` |
| Port registers against the mean arrival | within 0.3 ns | 0.123 ns | r16, `make check_clock` |
| Static IR drop per rail | <= 2% at 8 mW per macro | 0.35% | r16 |
| DRC, LVS, antennas, routing | clean | clean | r16 |
| Cells | about 37,000 | 38,032 synthesized with N_BOXES = 12 | r16 |
| Conflict-free throughput | 2 pixels per clock | 2.0000 | bench `test=nominal` |
| Band at full steering | >= 1.6 pixels per clock | 2.0000 | bench `test=workload` |
| Grant to pixel output | <= 10 cycles | 9 cycles, asserted in the RTL | bench, all runs |
| Outline | 4:3 at 45% starting utilization | 1.3333 at 45.00% | CI, floorplan check |
| Placed setup slack, ideal clocks, ss | >= -0.625 ns | +0.924 ns (core_clk), +4.912 ns (fabric_clk) | CI |
| Layer RC against extraction, slow (setup paths) | 5% on 200 paths, 10% on capacitance | 2.22% worst, 0.89% | r16, `make rc-correlation` |
| Layer RC against extraction, fast (hold paths) | 5% on 200 paths, 10% on capacitance | missed: 5.98% worst, 195 of 200 within; -2.60% | r16, `make rc-correlation` |
| Stage margins against sign-off | cover the loss | covered on r14 to r16 | `make margin-coverage` |
| Coverage, mutants | 90% lines and branches; 85% and 70% mutants | 100%, 100%; 96.7%, 100% | r16 |

## Status

The sign-off command gave SIGNOFF PASS on run r16 (29 checks passed; frozen, rebuilt, levels, faults and record not
applicable), and the project's own checks pass on the same layout rebuilt from a clean clone: clock insertion and
skew, scan shift through all eight chains, four-state on RTL and netlist, hand-off views, the slow corner's RC
correlation and margin coverage. These ran as separate commands; one `make signoff` from a clean checkout, which runs
them all in one go, has not been run yet. The RC correlation now covers the fast corner as well, and misses there
(below).


Early sign-off on the placed block passes its tap rule, since no row runs under the hard blockages of the edge
channels and mouths (Saentis-ADB layout, section 2).

Also noted: the core insertion delay (3.37 ns) meets its 3.5 ns limit but not the plan's 3.2 ns budget, and the P0
gaps are 80.26 um, wider than the plan's 60 um minimum, because narrower gaps overflowed at their mouths
(runs/global_route_overflow.rst). With sign-off's extraction the latest core sink is at 3.459 ns (`make
clock-latency`).

Open outside the sign-off command: at the fast corner, 5 of the 200 worst hold paths differ from extraction by more
than 5% in the RC correlation (worst +5.98%, 14 ps), so `make rc-correlation` fails. One RC value per layer cannot
hold short hold paths within 5% at either corner, and the measure for hold paths is still to be chosen (record: Layer
RC against sign-off extraction at both corners).

The RTL is frozen at commit 9bbd7e7 (runs/rtl_freeze.rst): a change to `rtl/` now needs a reason from a report, a
review finding or a failing test, named in its commit.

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

It runs the technology set-up check and its bad input; the RC correlation's bad inputs; the sign-off command on the
lock, the design description, the testbench, coverage and mutants; the testbench's bad inputs; the flow through
placement with scan stitched; the floorplan check and its bad input; the bad inputs of the hand-off checks; the scan
shift and four-state checks; the equivalence check of the placed netlist against the RTL; and early sign-off on the
placed DEF. `make signoff`, outside CI, builds the layout to GDS from a clean checkout, runs the full sign-off command
and then the project's own checks on the final layout (clock insertion and skew, clock latency at the slow and fast
corners, scan shift, four-state, hand-off views with their SDC and timing models read back in OpenSTA, RC correlation
at both corners, margin coverage, the set-up check). `make help` lists the other targets.

## Requirements

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD,
KLayout, Verilator, Python 3, the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros` in `$PDK_ROOT`, and
OpenROAD-flow-scripts in `$FLOW_HOME`. The synthesis, layout, simulation and equivalence tools and the steps each one
runs are listed in [tools/README.rst](tools/README.rst).
