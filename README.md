# Saentis-ADB

Release 1.1 (tag `v1.1`, release commit cd4bfbd). `make release` from a clean checkout of cd4bfbd gave SIGNOFF PASS
with the release bars, and every own check passed in the same run, so release 1.1 is signed off (see Status).

Since release 1.0 (commit 719e0c3) the own check `rc-correlation` judges the layer RC by the specification's measure,
the 200 worst setup paths (5% each) and total net capacitance (10%), at the slow and at the fast corner. It still
compares the fast corner's 200 worst hold paths in every run and records them without a verdict; their 5% bound is
the project's own, beyond the specification's measure, and stays open. The hold-path error on the input port
`in_data[6]` was traced to its nets' surroundings, the hold margin of repair has its derivation, and a failing own
check is reported as listed or not listed in signoff/pending. The layout's inputs did not change: the release run
built the same final DEF as r19 and release 1.0.

Saentis-ADB is the adaptive-driving-beam pattern generator of a DMD headlamp controller. It maps a 128x128 base light
distribution, held in eight 512x32 SRAMs, through the frame's homography onto a 1152x576 frame, interpolates two
pixels per clock in two bilinear lanes, attenuates them by a glare mask of up to 11 object boxes, and streams them to
the DMD formatter. Configuration and the distribution arrive in band on a 32-bit stream from the fabric clock domain.
It is one flat sky130hd block, `saentis_adb`, of 36,792 synthesized cells and eight `sky130_sram_2kbyte_1rw1r_32x512_8`
macros, closed at 80 MHz.

![Routed saentis_adb of the release 1.1 run (the same final DEF as r19), drawn by scripts/layout_picture.py (make picture) without met5](doc/images/saentis_adb_r19.png)

The picture was drawn from the release run's final DEF, and it equals, byte for byte, the one drawn from r19.

## Targets and results

The table below sets the targets against the measured results of the release 1.1 run: `make release` from a clean
clone of commit cd4bfbd with an empty build folder, on eight threads (the release table in runs/). Its layout is
that of r19, whose record run (`make signoff SIGNOFF_FLAGS=--record` at 3220d0b) wrote runs/signoff.csv; all 104
figures of the release run's report equal those of release 1.0's run but the simulation time. Figures marked CI come
from `make ci` in a clean clone of 8dda01c with an empty HOME (17 of 17 steps passed). Timing through the SRAMs
rests on their typical-only view with a 10% derate, so those paths are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock at ss_100C_1v60 | 80 MHz, setup slack >= 0 | +0.908 ns | release 1.1 sign-off |
| Fabric clock | 50 MHz | met, setup slack >= 0 in both modes at every corner | release 1.1 sign-off |
| Hold, fast corner included | >= 0 with 50 ps uncertainty | +0.076 ns (shift mode, ff_n40C_1v95) | release 1.1 sign-off |
| Core insertion delay, every flop and macro pin | <= 3.5 ns | 2.933 to 3.358 ns (sign-off's extraction: 3.070 to 3.457 ns) | release 1.1, `make check_clock`, `make clock-latency` |
| Core clock skew | <= 0.6 ns | 0.425 ns (sign-off: 0.386 ns) | release 1.1, `make check_clock` |
| Port registers against the mean arrival | within 0.3 ns | 0.147 ns | release 1.1, `make check_clock` |
| Static IR drop per rail | <= 2% at 8 mW per macro | 0.356% (VDD), 0.352% (VSS) | release 1.1 sign-off |
| DRC, LVS, antennas, routing | clean | clean | release 1.1 sign-off |
| Cells | about 37,000 | 36,792 synthesized with N_BOXES = 11 (sign-off counts 36,784) | synthesis, release 1.1 |
| Die area (outline goal of the limits) | 6,037,000 to 6,160,000 um2 | 6,098,212 um2 (2848.78 x 2140.64 um) | release 1.1 sign-off |
| Outline | 4:3 at 45% starting utilization | 1.3333 at 44.76% | CI, floorplan check |
| Conflict-free throughput | 2 pixels per clock | 2.0000 | bench `test=nominal` |
| Band at full steering | >= 1.6 pixels per clock | 2.0000 | bench `test=workload` |
| Grant to pixel output | <= 10 cycles | 9 cycles, asserted in the RTL | bench, all runs |
| Placed setup slack, ideal clocks, ss | >= -0.625 ns | +0.773 ns (core_clk), +5.471 ns (fabric_clk) | release 1.1 placement |
| Early sign-off on the placed DEF | pass | pass (taps on every row) | CI |
| Equivalence, placed netlist against RTL | equal, registers paired | equivalent, register by register | CI |
| Layer RC against extraction, slow (200 setup paths) | 5% each, 10% on capacitance | 200 of 200 within, worst +2.29%; -1.36% | release 1.1, `make rc-correlation` |
| Layer RC against extraction, fast (200 setup paths) | 5% each, 10% on capacitance | 200 of 200 within, worst -2.15%; -4.33% | release 1.1, `make rc-correlation` |
| Fast corner's 200 hold paths (the project's own bound, not the specification's) | 5% each | missed, recorded: 195 of 200 within, worst +15.51% (+32.5 ps) | release 1.1, `make rc-correlation` |
| Stage margins against sign-off | cover the loss | covered on r16, r17 and r19 | release 1.1, `make margin-coverage` |
| Coverage, mutants | 90% lines and branches; 85% and 70% mutants | 100%, 100%; 100%, 100% | release 1.1 sign-off |
| Project faults in sign-off | each caught | 20 of 20 | release 1.1 sign-off |
| Hand-off models against block timing | agree | 30 figures within 4.1 ps | release 1.1, `make handoff` |

## Status

The release run, `make release` from a clean clone of the release commit cd4bfbd with an empty build folder, rebuilt
the layout of r19 (the same final DEF, byte for byte) and gave, with the release bars:

    SIGNOFF PASS saentis_adb: 31 passed; not applicable: frozen, rebuilt, levels

Its faults (20 of 20 caught) and its record (22 figures within 2% of runs/signoff.csv) passed too. The project's own
checks of the same run ended with:

    own checks: 8 passed, 0 failed

Release 1.1 is therefore signed off: the sign-off command passed with the release bars and every own check passed in
the same run. signoff/pending is empty, as no check of that run failed. The releases, their commits, runs and
verdicts are in the run record Releases (in runs/).

Closed since release 1.0: the own check of the layer RC judges the specification's measure at both corners, and
passes on r16 and r19 (run record Layer RC against sign-off extraction at both corners, section 7); the `in_data[6]`
error is traced (same record, section 6); the hold margin has its derivation from measured figures (Technology
set-up for sky130hd, section 4.1); a failing own check is reported as listed or not listed in signoff/pending.

Open:

- The fast corner's 200 worst hold paths miss a 5% bound on 5 paths: 195 of 200 within, worst +15.51% (+32.5 ps)
  on the input port `in_data[6]` into the ingress FIFO; the best figure is r16's, 195 of 200 and worst +5.98%
  (14 ps). This bound is the project's own, beyond the specification's measure, which takes setup paths; the
  comparison is printed and recorded in every run and decides nothing. The cause is nets whose surroundings differ
  from the typical ones that one capacitance per layer assumes: `in_data[6]` and its buffer's net run alone on
  sparsely used met2 tracks, where extraction gives a lone wire's capacitance (0.089 fF/um against the set-up's
  0.137). Three attempts were made: two lower track occupancies, which moved the miss to dense nets, and the trace
  of the port net, which found no fault in either extraction.
- The flow's hold repair does not see the scan input ports' paths of shift mode, because the flow times the
  function-mode constraints, which hold `scan_in` at 0. They are sign-off's worst hold paths (+0.076 ns, `scan_in[5]`,
  shift mode, ff_n40C_1v95) and get none of the 0.15 ns hold margin. In function mode the margin covers the loss
  from global route to sign-off (34 ps on r19).
- The core insertion delay (3.358 ns, 3.457 ns with sign-off's extraction) meets its 3.5 ns limit but not the plan's
  3.2 ns budget, and the P0 gaps are 80.26 um, wider than the plan's 60 um minimum, because narrower gaps overflowed
  at their mouths (run record Global routing overflow, runs r01 to r07).
- After a fabric reset given in test mode with `fabric_clk` stopped, `in_ready` stays low until a fabric reset with
  the clock running. The interface datasheet (section 6) states this, and the RTL is unchanged (design review row M2).
- The SRAM macros have a typical view only, so timing through them, their power and the drop are estimates. Density
  decks were not run. The fault commands run without CPU pinning.

## Hand-off

`make handoff` builds the hand-off views of the final layout in `build/handoff/` and checks them: GDS, LEF,
netlist, SPEF at three corners, Liberty models for func and shift at three corners, and a stand-alone SDC for each
mode. The Saentis-ADB integration notes give the clock latency, supply, reset, scan and estimate tables, and what
the chip applies to the models. For the next lighting block, the technology set-up with its margin table and hold
margin (Technology set-up for sky130hd, sections 4 and 4.1) and the correlation records of both corners (run records
Layer RC against sign-off extraction, run s1, and Layer RC against sign-off extraction at both corners) are hand-off
items too.

## Documents

| Document | Content |
|---|---|
| [doc/spec.rst](doc/spec.rst) | Specification: pixel function, architecture, memories, clocks, floorplan, budgets |
| [doc/interface.rst](doc/interface.rst) | Ports, packets, registers, frames, commit, resets and ordering rules |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, fixes and the runs that cover them |
| [doc/floorplan_outline.rst](doc/floorplan_outline.rst) | Outline derivation and bank sites |
| [doc/layout.rst](doc/layout.rst) | Layout flow, rows and taps, clock trees and checks |
| [doc/setup.rst](doc/setup.rst) | Technology set-up: don't-use list, clock cells, layer RC, margins, adoption |
| [doc/integration.rst](doc/integration.rst) | Notes for chip integration and the hand-off views |
| [runs/](runs/) | Run table and run records |
| [tools/README.rst](tools/README.rst) | The synthesis, layout, simulation and equivalence tools, their versions and steps |

## Test

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the technology set-up check and its bad input; the RC correlation's bad inputs; the sign-off command on the
lock, the design description, the testbench, coverage and mutants; the testbench's bad inputs; the flow through
placement with scan stitched; the floorplan check and its bad input; the bad inputs of the clock and hand-off
checks; the scan shift and four-state checks; the equivalence check of the placed netlist against the RTL; and early
sign-off on the placed DEF. `make signoff`, outside CI, builds the layout to GDS from a clean checkout, runs the full
sign-off command and then the project's own checks on the final layout (clock insertion and skew, clock latency at
the slow and fast corners, scan shift, four-state, hand-off views with their SDC and timing models read back in
OpenSTA, RC correlation at both corners, margin coverage, the set-up check). `make release` does the same with the
release bars, which compare the figures with runs/signoff.csv. `make help` lists the other targets.

## Requirements

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD
and OpenSTA, KLayout, Verilator, Python 3, the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros` in
`$PDK_ROOT`, and OpenROAD-flow-scripts in `$FLOW_HOME`. The synthesis, layout, simulation and equivalence tools and
the steps each one runs are listed in [tools/README.rst](tools/README.rst).
