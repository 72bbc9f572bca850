# Saentis-ADB

Release 1.2 is release 1.1 with ECO 1, a functional ECO on the routed release 1.1 layout, and it is signed off:
`make release` from a clean clone of its release commit 6f76a41 (tag v1.2), with an empty build folder on eight
threads, gave SIGNOFF PASS on `saentis_adb_eco1` with the release bars, against the rows that its record run
(e754368) wrote, and every own check passed on the ECO's layout in the same run (see Status).

ECO 1 removes the erratum of release 1.1. After a fabric reset given in test mode with `fabric_clk` stopped,
as scan test programs do, `in_ready` now rises on its own once `fabric_rst_n` is high, `test_mode` is low and both
clocks run, within a bound that the interface datasheet (section 6) gives. With `core_clk` stopped as well, no stale
ingress word is executed and no stale response is sent. Release 1.1 needed a second fabric reset with the clock
running, and with both clocks stopped it could execute stale words and send stale responses (design review,
section 1.4, row E4, confirmed by `make eco-frozen-case`). The fabric side's handshake flag now crosses to the core
in place of the fabric reset. The frozen RTL and flow scripts are those of release 1.1; the RTL and bench changes are
patches in `eco/`, and `eco/eco1_layout.tcl` applies the change to the routed database: 108 cells added (63 gates, the
replacing register, 44 repair buffers), 124 removed, 398 nets rerouted, no other cell moved or resized, and met5 with
via4 untouched (run record ECO 1 on the release 1.1 layout). The one new flop, `u_ingress_control.settled`, takes the place of the
replaced fabric-domain register, on its scan chain (chain 7) and its leaf of the designed fabric clock tree, since the
flop is clocked by `fabric_clk`; the scan shift simulation and the clock checks include it.

Saentis-ADB is the adaptive-driving-beam pattern generator of a DMD headlamp controller. It maps a 128x128 base light
distribution, held in eight 512x32 SRAMs, through the frame's homography onto a 1152x576 frame, interpolates two
pixels per clock in two bilinear lanes, attenuates them by a glare mask of up to 11 object boxes, and streams them to
the DMD formatter. Configuration and the distribution arrive in band on a 32-bit stream from the fabric clock domain.
It is one flat sky130hd block, `saentis_adb`, of 36,792 synthesized cells (37,167 for the patched RTL) and eight
`sky130_sram_2kbyte_1rw1r_32x512_8` macros, closed at 80 MHz.

![Routed saentis_adb after ECO 1, from the ECO's final DEF, drawn by scripts/layout_picture.py (make picture) without met5](doc/images/saentis_adb_eco1.png)

The picture was drawn from the ECO's final DEF of the record run. The trial round built the same DEF byte for byte, and
`make picture` on the release run's DEF draws the same image byte for byte.

## Targets and results

The table below sets the targets against the measured results of the release 1.2 release run: `make release` from a
clean clone of commit 6f76a41 with an empty build folder, on eight threads, which rebuilt the release 1.1 layout (its
final DEF equal to r19's), ran ECO 1 on it, signed off `saentis_adb_eco1` with the release bars against the rows
`saentis_adb_eco1` of runs/signoff.csv (written by the record run of e754368), and ran the own checks on the ECO's
layout. Figures marked CI come from `make ci`. Timing through the SRAMs rests on their typical-only view with a 10%
derate, so those paths are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock at ss_100C_1v60 | 80 MHz, setup slack >= 0 | +0.908 ns | release run, sign-off |
| Fabric clock | 50 MHz | met, setup slack >= 0 in both modes at every corner | release run, sign-off |
| Hold, fast corner included | >= 0 with 50 ps uncertainty | +0.076 ns (shift mode, ff_n40C_1v95) | release run, sign-off |
| Core insertion delay, every flop and macro pin | <= 3.5 ns | 2.933 to 3.358 ns (sign-off's extraction: 3.070 to 3.457 ns) | release run, `make check_clock`, `make clock-latency` |
| Core clock skew | <= 0.6 ns | 0.425 ns (sign-off: 0.386 ns) | release run, `make check_clock` |
| Port registers against the mean arrival | within 0.3 ns | 0.147 ns | release run, `make check_clock` |
| Static IR drop per rail | <= 2% at 8 mW per macro | 0.357% (6.4 mV) | release run, sign-off |
| DRC, LVS, antennas, routing | clean | clean | release run, sign-off |
| Cells | about 37,000 | 37,167 synthesized from the patched RTL (sign-off counts 37,159) | release run, synthesis of ECO 1 |
| Die area (outline goal of the limits) | 6,037,000 to 6,160,000 um2 | 6,098,212 um2 (2848.78 x 2140.64 um), unchanged | release run, sign-off |
| ECO 1 cells added, removed; nets rerouted | at most 108, 124; 398 (ECO goals) | 108, 124; 398 | release run, frozen check |
| ECO 1 frozen items: ports, pins, pin order, outline, placement, clock tree, met5 and via4 | unchanged but the listed exceptions | 9 of 9 items passed | release run, frozen check |
| Stopped-clock fabric reset: in_ready rise | within 4 core, 4 fabric, 4 core and 4 fabric edges | 17 cases, latest at edge 13 of 16 | release run, sign-off bench `test=stopped_clock_reset` |
| Conflict-free throughput | 2 pixels per clock | 2.0000 | release run, sign-off bench `test=nominal` |
| Band at full steering | >= 1.6 pixels per clock | 2.0000 | release run, sign-off bench `test=workload` |
| Layer RC against extraction (200 setup paths, both corners) | 5% each, 10% on capacitance | 200 of 200 within at both corners, worst +2.29% (slow), -2.15% (fast); capacitance -1.38%, -4.35% | release run, `make rc-correlation` |
| Stage margins against sign-off | cover the loss | covered on r17, r19 and the ECO | release run, `make margin-coverage` |
| Coverage, mutants | 90% lines and branches; 85% and 70% mutants | 100%, 100%; 93%, 100% | release run, sign-off |
| Project faults in sign-off | each caught | 21 of 21 (the ECO's patch taken out among them) | release run, sign-off |
| Hand-off models against block timing | agree | 30 figures within 4.1 ps | release run, `make handoff` |
| Equivalence | equal, registers paired | sign-off's equiv and rtl pass on the ECO's netlist; CI proves the placed netlist | release run; CI |

## Status

Release 1.2 is signed off. The release run, `make release` from a clean clone of 6f76a41 with an empty build folder on
eight threads (87 minutes), rebuilt the release 1.1 layout, checked that its final DEF equals r19's, ran ECO 1, and
gave:

    eco: the base's final DEF equals r19's (sha256 8e54e5d076fd6beda2676127ecf2889bbe088e7b9ee880ab40bffaf284909402)
    SIGNOFF PASS saentis_adb_eco1: 32 passed; not applicable: rebuilt, levels
    own checks: 8 passed, 0 failed

Its record check compared the figures with the 20 rows `saentis_adb_eco1` of runs/signoff.csv that the record run of
e754368 wrote (22 of 22 items passed). Its frozen check passed 9 of 9 items with the exceptions that the trial round
set, its goals 7 of 7 and its faults 21 of 21, the patch taken out of the copy among them. The release run's figures
equal the record run's but for the mutants (28 of 30 caught, against 27, since the extended `nominal` test). The run
is recorded in the run records Releases and ECO 1 on the release 1.1 layout (section 7), in runs/. Release 1.1 stays
buildable from cd4bfbd (tag v1.1) and keeps its verdict; `make signoff-base` runs its configuration.

Closed by ECO 1: the stopped-clock fabric reset erratum (design review, rows M2 and E4; interface datasheet, section
6.4), confirmed for release 1.1 by `make eco-frozen-case` in CI, which requires the patched bench to fail on the frozen
RTL on `in_ready` and, with both clocks stopped, on stale responses and stale execution.

Open:

- ECO 1 is all-layer: the layout holds no spare cells, so no metal-only change was possible.
- A core reset given with `fabric_clk` stopped is not seen by the fabric side, so the core can replay ingress words
  and the fabric side can resend answers, as in release 1.1 (design review, row H1). The interface datasheet, section
  6.4, requires `fabric_clk` to run during a core reset; the fix, the same handshake in the other direction, is not
  part of ECO 1.
- When `test_mode` falls just after `fabric_rst_n` rises, the frozen reset synchronizer gives one more cycle of fabric
  reset (design review, row H8). The `in_ready` bound still holds.
- In function mode `in_ready` rises three `fabric_clk` edges later after a fabric reset than in release 1.1 (ninth edge
  against sixth, design review, row H7). The datasheet bounds only the falls, which are unchanged.
- Mutants of the release run: 28 of 30 caught. The survivors are `u_ingress_fifo.write_gray` never reset (hidden by
  the other domain's clear, as in release 1.1) and the term `!core_ready_seen` of the new response read clear (needed
  only when the two synchronizers resolve one edge apart, which zero-delay simulation does not show). `make eco-skew`
  (in CI) holds the fabric side's view of the zeroed response pointer one edge late in a copy of the bench and fails
  without the term; a bench that reaches inside the design cannot stand in the sign-off bench, so that mutant still
  survives there. The record run's third survivor, bit 4 of box 8's registered rise stuck at 1, is caught since the
  `nominal` test gives box 8 a soft edge.
- The fast corner's 200 worst hold paths miss the project's own 5% bound, beyond the specification's measure, on 5
  paths (195 of 200 within, worst +15.51%, +32.5 ps, in release 1.1; recorded again in every run); the cause is nets whose surroundings differ from the typical ones that one capacitance per layer
  assumes (run record Layer RC against sign-off extraction at both corners, sections 6 to 8).
- The flow's hold repair does not see the scan input ports' paths of shift mode, which are sign-off's worst hold
  paths (+0.076 ns, `scan_in[5]`, shift mode, ff_n40C_1v95).
- The core insertion delay (3.358 ns, 3.457 ns with sign-off's extraction) meets its 3.5 ns limit but not the plan's
  3.2 ns budget, and the P0 gaps are 80.26 um, wider than the plan's 60 um minimum.
- The SRAM macros have a typical view only, so timing through them, their power and the drop are estimates. Density
  decks were not run. The fault commands run without CPU pinning.

## Hand-off

`make handoff` builds the hand-off views of the ECO's final layout in `build/handoff/` and checks them: GDS, LEF,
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
| [eco/](eco/) | ECO 1: RTL and bench patches, the patch script and the layout script |
| [runs/](runs/) | Run table and run records, ECO 1's among them |
| [tools/README.rst](tools/README.rst) | The synthesis, layout, simulation and equivalence tools, their versions and steps |

## Test

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the technology set-up check and its bad input; the RC correlation's bad inputs; the sign-off command on the
lock, the design description, the testbench, coverage and mutants, for release 1.1's configuration and for ECO 1's on
its patched copies; the ECO patch step's bad input; the patched bench on the frozen RTL, which must fail
(`eco-frozen-case`); the synchronizer skew bench and its mutant (`eco-skew`); the testbench's bad inputs; the flow
through placement with scan stitched; the floorplan check and its bad input; the bad inputs of the clock and hand-off
checks; the scan shift and four-state checks; the equivalence check of the placed netlist against the RTL; and early
sign-off on the placed DEF. `make signoff`, outside CI, builds the release 1.1 layout to GDS from a clean checkout,
checks that its final DEF equals r19's, runs ECO 1 to GDS, runs the sign-off command on `saentis_adb_eco1` and then
the project's own checks on the ECO's layout (clock insertion and skew, clock latency at the slow and fast corners,
scan shift, four-state, hand-off views with their SDC and timing models read back in OpenSTA, RC correlation at both
corners, margin coverage, the set-up check). `make release` does the same with the release bars, which compare the
figures with runs/signoff.csv. `make signoff-base` signs off release 1.1's layout with its own configuration. `make
help` lists the other targets.

## Requirements

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD
and OpenSTA, KLayout, Verilator, Python 3, the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros` in
`$PDK_ROOT`, and OpenROAD-flow-scripts in `$FLOW_HOME`. The synthesis, layout, simulation and equivalence tools and
the steps each one runs are listed in [tools/README.rst](tools/README.rst).
