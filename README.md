# Saentis-ADB

Release 1.1 is made from this commit by `make release` from a clean checkout; the run's verdict, its figures and the
release table are in runs/ and in this README in the commits that follow it. Since release 1.0 (commit 719e0c3), the
own check `rc-correlation` judges the layer RC by the specification's measure, the 200 worst setup paths and total
net capacitance at the slow and at the fast corner, and records the fast corner's hold paths without a verdict; the
layout's inputs are unchanged. The figures below are those of release 1.0.

Saentis-ADB is the adaptive-driving-beam pattern generator of a DMD headlamp controller. It maps a 128x128 base light
distribution, held in eight 512x32 SRAMs, through the frame's homography onto a 1152x576 frame, interpolates two
pixels per clock in two bilinear lanes, attenuates them by a glare mask of up to 11 object boxes, and streams them to
the DMD formatter. Configuration and the distribution arrive in band on a 32-bit stream from the fabric clock domain.
It is one flat sky130hd block, `saentis_adb`, of 36,792 synthesized cells and eight `sky130_sram_2kbyte_1rw1r_32x512_8`
macros, closed at 80 MHz.

![Routed saentis_adb, run r19, drawn by scripts/layout_picture.py (make picture) without met5](doc/images/saentis_adb_r19.png)

## Targets and results

The table below sets the targets against the measured results of run r19. Its layout was built from a clean clone
of commit 3220d0b by `make signoff SIGNOFF_FLAGS=--record`, which also ran the full sign-off command and the own
checks on it (runs/signoff_r19.rst). The release run, `make release` from a clean clone of the release commit
719e0c3, rebuilt the same layout; its result is given under Status. Figures marked CI come from `make ci` in a
clean clone of d015be2. Timing through the SRAMs rests on their typical-only view with a 10% derate, so those paths
are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock at ss_100C_1v60 | 80 MHz, setup slack >= 0 | +0.908 ns | r19 sign-off |
| Fabric clock | 50 MHz | met, setup slack >= 0 in both modes at every corner | r19 sign-off |
| Hold, fast corner included | >= 0 with 50 ps uncertainty | +0.076 ns (shift mode, ff_n40C_1v95) | r19 sign-off |
| Core insertion delay, every flop and macro pin | <= 3.5 ns | 2.933 to 3.358 ns (sign-off's extraction: 3.070 to 3.457 ns) | r19, `make check_clock`, `make clock-latency` |
| Core clock skew | <= 0.6 ns | 0.425 ns (sign-off: 0.386 ns) | r19, `make check_clock` |
| Port registers against the mean arrival | within 0.3 ns | 0.147 ns | r19, `make check_clock` |
| Static IR drop per rail | <= 2% at 8 mW per macro | 0.356% (VDD), 0.352% (VSS) | r19 sign-off |
| DRC, LVS, antennas, routing | clean | clean | r19 sign-off |
| Cells | about 37,000 | 36,792 synthesized with N_BOXES = 11 (sign-off counts 36,784) | synthesis, r19 |
| Die area (outline goal of the limits) | 6,037,000 to 6,160,000 um2 | 6,098,212 um2 (2848.78 x 2140.64 um) | r19 sign-off |
| Outline | 4:3 at 45% starting utilization | 1.3333 at 44.76% | CI, floorplan check |
| Conflict-free throughput | 2 pixels per clock | 2.0000 | bench `test=nominal` |
| Band at full steering | >= 1.6 pixels per clock | 2.0000 | bench `test=workload` |
| Grant to pixel output | <= 10 cycles | 9 cycles, asserted in the RTL | bench, all runs |
| Placed setup slack, ideal clocks, ss | >= -0.625 ns | +0.773 ns (core_clk), +5.471 ns (fabric_clk) | r19 placement |
| Early sign-off on the placed DEF | pass | pass (taps on every row) | CI |
| Equivalence, placed netlist against RTL | equal, registers paired | equivalent, register by register | CI |
| Layer RC against extraction, slow (200 setup paths) | 5% each, 10% on capacitance | 2.29% worst, -1.36% | r19, `make rc-correlation` |
| Layer RC against extraction, fast (200 hold paths) | 5% each, 10% on capacitance | missed: 195 of 200 within, worst +15.51% (32 ps); -4.33% | r19, `make rc-correlation` |
| Stage margins against sign-off | cover the loss | covered on r16, r17 and r19 | r19, `make margin-coverage` |
| Coverage, mutants | 90% lines and branches; 85% and 70% mutants | 100%, 100%; 100%, 100% | r19 sign-off |
| Project faults in sign-off | each caught | 19 of 20 in r19; 20 of 20 in the release run | r19, release |
| Hand-off models against block timing | agree | 30 figures within 4.1 ps | r19, `make handoff` |

## Status

The release run, `make release` from a clean clone of the release commit 719e0c3, rebuilt the layout of r19 (the
same final DEF) and gave, with the release bars:

    SIGNOFF PASS saentis_adb: 31 passed; not applicable: frozen, rebuilt, levels

Its faults (20 of 20 caught) and its record (22 figures within 2% of runs/signoff.csv) passed too. The project's own
checks of the same run ended with 7 passed and 1 failed. Release 1.0 is therefore not signed off in full: the
sign-off command passes, and the fast corner's layer RC correlation of the technology set-up misses, as listed
below.

Closed since the previous layout (r16): the outline goal joined the locked limits and is met; the sizing parameter
went to 11 boxes, nearest the size (Saentis-ADB specification, section 1); every row carries taps, so early sign-off
passes in CI; the surviving mutant is caught by `test=stopped_clock_reset`; the equivalence check pairs registers;
the hand-off SDC stands alone and reads in plain OpenSTA, the Liberty models carry no block derates and cover shift
mode, and the LEF obstructs every layer the block draws on; the project's faults are listed in the sign-off
configuration.

Open:

- Layer RC at the fast corner (own check `rc-correlation`): 5 of the 200 worst hold paths differ from sign-off's
  extraction by more than 5% (195 of 200 within, worst +15.51%, 32 ps, on the input port `in_data[6]` into the
  ingress FIFO), so the check fails on r19 as it did on r16 (195 of 200, worst +5.98%). A hold path is short, often
  one net, and one capacitance per layer cannot follow each net's neighbours; lower capacitances only moved the miss
  from sparse nets to dense ones. The record is runs/rc_correlation_fast.rst. The estimate errs by at most 32 ps,
  inside the flow's 0.15 ns hold margin.
- The core insertion delay (3.358 ns, 3.457 ns with sign-off's extraction) meets its 3.5 ns limit but not the plan's
  3.2 ns budget, and the P0 gaps are 80.26 um, wider than the plan's 60 um minimum, because narrower gaps overflowed
  at their mouths (runs/global_route_overflow.rst).
- After a fabric reset given in test mode with `fabric_clk` stopped, `in_ready` stays low until a fabric reset with
  the clock running. The interface datasheet (section 6) states this, and the RTL is unchanged (design review row M2).
- The SRAM macros have a typical view only, so timing through them, their power and the drop are estimates.

## Hand-off

`make handoff` builds the hand-off views of the final layout in `build/handoff/` and checks them: GDS, LEF,
netlist, SPEF at three corners, Liberty models for func and shift at three corners, and a stand-alone SDC for each
mode. The integration notes (doc/integration.rst) give the clock latency, supply, reset, scan and estimate tables,
and what the chip applies to the models. For the next lighting block, the technology set-up with its margin table
(doc/setup.rst) and the correlation records of both corners (runs/rc_correlation_s1.rst and
runs/rc_correlation_fast.rst) are hand-off items too.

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
