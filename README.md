# Saentis-ADB

Saentis-ADB is the adaptive-driving-beam pattern generator of a DMD headlamp controller. It maps a 128x128 base light
distribution, held in eight 512x32 SRAMs, through the frame's homography onto a 1152x576 frame, interpolates two
pixels per clock in two bilinear lanes, attenuates them by a glare mask of up to 11 object boxes, and streams them to
the DMD formatter. Configuration and the distribution arrive in band on a 32-bit stream from the fabric clock domain.
It is one flat sky130hd block, `saentis_adb`, of about 37,000 cells and eight `sky130_sram_2kbyte_1rw1r_32x512_8`
macros, closed at 80 MHz.

![Routed saentis_adb of release 2.2, ECO 2 on layout run r27, drawn from the ECO's final DEF by scripts/layout_picture.py (make picture) without met5](doc/images/saentis_adb_eco2.png)

## Targets and results

Release 2.2 is ECO 2 on release 2.1's routed layout, judged by the configuration `saentis_adb_eco2`. The block is
signed off when the sign-off command gives SIGNOFF PASS on it with the release bars and every own check of the
specification's targets passes on the ECO's layout. The plan's clock budgets (3.2 ns insertion, 0.45 ns skew) are
design allocations under the specification's limits; `make release` judges and reports them too, a missed one stands
in signoff/pending, and it does not by itself withhold sign-off. The table below gives the figures of release 2.2's
release run: `make release` from a clean clone of the release commit 8def85b (tag v2.2) with an empty build folder, on
eight threads, which rebuilt release 2.1's final DEF byte for byte, ran ECO 2 to the record run's final DEF, and gave
`SIGNOFF PASS saentis_adb_eco2: 32 passed` with the release bars against the rows in runs/signoff.csv, then `own
checks of the specification's targets: 10 passed, 0 failed` and `plan's budgets: 1 met, 1 missed`. Figures marked CI
come from `make ci`. Timing through the SRAMs rests on their typical-only view with a 10% derate, so those paths are
estimates.

| Target | Limit or goal | Result | Source |
|---|---|---|---|
| Core clock at ss_100C_1v60 | 80 MHz, setup slack >= 0 | +0.895 ns | sign-off |
| Fabric clock | 50 MHz | met, setup slack >= 0 in both modes at every corner | sign-off |
| Hold, both modes, every corner | >= 0 with 50 ps uncertainty | +0.104 ns (func and shift, ff_n40C_1v95) | sign-off |
| Clock network power, tt_025C_1v80, `workload` | goal 35.0 mW | 32.04 mW | sign-off, goals |
| Block power, same basis | goal 149.1 mW | 144.91 mW | sign-off, goals |
| ECO 2: cells added, removed, resized, moved | goal 0 each | 0, 0, 0, 0 | sign-off, frozen and goals |
| ECO 2: nets rerouted | at most the 30 nets whose connections change | 30 | sign-off, frozen and goals |
| ECO 2: layers kept | r27's cells, fill and taps; via4 and met5 | kept | sign-off, frozen |
| Core insertion delay, every flop and macro pin, sign-off's extraction | limit 3.5 ns | 2.863 to 3.302 ns | `make clock-latency`, `make check_clock` |
| Core clock skew, same basis | limit 0.6 ns | 0.439 ns | `make clock-latency`, `make check_clock` |
| Port registers against the mean arrival | within 0.3 ns | 0.139 ns | `make clock-latency` |
| Read data capture flop to its pin | within 30 um | 23.7 um | `make check_floorplan_eco` |
| Spare cells | at most 2 % of the cell area | 133 clusters, 139 flops, 1,215 gates (10 used by ECO 2): 1.70 % of the placed cell area | `make check_floorplan`, `make check_floorplan_eco` |
| Static IR drop per rail | <= 2% at 8 mW per macro | 0.309% (5.56 mV) | sign-off |
| DRC, LVS, antennas, routing | clean | clean | sign-off |
| Cells | about 37,000 | 36,773 synthesized from the patched RTL; the layout keeps r27's | sign-off |
| Die area (outline goal of the limits) | 6,037,000 to 6,160,000 um2 | 6,098,212 um2 (2848.78 x 2140.64 um) | sign-off |
| Conflict-free throughput | 2 pixels per clock | 2.0000 | sign-off bench `test=nominal` |
| Band at full steering | >= 1.6 pixels per clock | 2.0000 | sign-off bench `test=workload` |
| Layer RC against extraction (200 setup paths, both corners) | 5% each, 10% on capacitance | slow 200 of 200 (worst +3.27%), fast 200 of 200 (worst -1.97%); capacitance +0.28%, -3.29% | `make rc-correlation` |
| Stage margins against sign-off, setup and routed hold | cover the loss | covered (the base's stages against the ECO's sign-off) | `make margin-coverage` |
| Coverage, mutants | 90% lines and branches; 85% and 70% mutants | 100%, 100%; 97%, 100% | sign-off |
| Project faults in sign-off | each caught | 24 of 24 | sign-off |
| Hand-off models against block timing | agree | 30 figures within 0.020 ns (worst 9.1 ps) | `make handoff` |
| Scan shift, four-state | chains shift, no X | 8 chains, 11,207 flops; RTL and netlist pass | `make scan-shift-final`, `make four-state-final` |
| Equivalence | equal, registers paired | sign-off's equiv and rtl pass on the ECO's netlist; CI proves the placed netlist | sign-off; CI |
| Plan's insertion budget | 3.2 ns | 3.302 ns: **missed**, listed | `make insertion-budget` |
| Plan's skew budget | 0.45 ns | 0.439 ns: met | `make skew-budget` |

## Release 2.2

ECO 2 removes design review row H1: a core reset given with `fabric_clk` stopped, in either mode, was never seen by
the fabric side, so the core executed ingress words a second time and the fabric side sent replayed answers. A core
flag now crosses in place of the core reset and is set only once the core has seen the fabric side acknowledge it;
every new flop resets to 0. The frozen RTL, bench and layout scripts rebuild release 2.1's layout r27 byte for byte,
`eco/rtl.patch` and `eco/tb.patch` change copies of the RTL and bench, and the ECO is a script on the routed
database: ten spare cells of r27 take the fix, their five flops stitched into chains of their own clocks, and the 30
changed nets are routed on met1 to met3 with every other wire held. No cell is added, removed, resized or moved, and
via4 and met5 are unchanged. The interface datasheet, sections 6 and 6.5, gives the outcome and the new `in_ready`
bound; the design review, section 1.7, the cases worked through the fix; the run record ECO 2 on the release 2.1
layout the spares, layers and figures.

Release 2.2 is **signed off**: SIGNOFF PASS with the release bars and every own check of the specification's targets
passing in its release run. The plan's insertion budget is missed as in release 2.1 and listed below. The record and
release runs are in the run records ECO 2 on the release 2.1 layout and Releases. Release 2.1 keeps its verdict and
stays buildable from 185670a.

Closed in release 2.2:

- Design review row H1, with the plan's findings X1 to X4 and the review's rows K1 and K16, two ways in which a stale
  acknowledgement let a core reset through; `make eco-frozen-case` shows release 2.1 failing the new test.

Open:

- The plan's insertion budget (signoff/pending): the latest core sink comes at 3.302 ns against 3.2 ns; the
  specification's 3.5 ns limit holds. ECO 2 leaves the clock trees as they were.
- ECO 2 changes li1 and mcon (the vias at the 26 pins that take new nets: cell pins are on li1) and takes four old
  branches off met4 and via3, since four nets lost a pin that they reached on met4; no new wire is drawn above met3.
- Design review row K18: with `fabric_clk` slower than the datasheet's clocks and a synchronizer one edge late,
  `in_ready` can rise one `fabric_clk` edge past the fabric reset's bound, in release 2.1 too. Rows H7 and H8 stay
  as before.
- Design review rows R1, R3, R5 and R11 of release 2.1, and the global route's one or two tracks over at the east P0
  gap's inner end (detailed routing clean).
- Mutants: the two survivors of release 2.1 (`u_ingress_fifo.write_gray` never reset, the term `!core_ready_seen`
  of the response read clear); `make eco-sync-skew` fails without that term on the patched copy.
- The fast corner's 200 worst hold paths, recorded beyond the specification's measure, and the SRAM macros' typical
  view only; density decks were not run; the fault commands run without CPU pinning.

Earlier releases and what they left open are in the run record Releases.

## Hand-off

`make handoff` builds the hand-off views of the ECO's final layout in `build/handoff/` and checks them: GDS, LEF,
netlist, the scan chain list, SPEF at three corners, Liberty models for func and shift at three corners, and a
stand-alone SDC for each mode. The
Saentis-ADB integration notes give the clock latency, supply, reset, scan and estimate tables, and what the chip
applies to the models. For the next lighting block, the technology set-up with its margin table and hold margin
(Technology set-up for sky130hd, sections 4 and 4.1) and the correlation records of both corners (run records Layer RC
against sign-off extraction, run s1, and Layer RC against sign-off extraction at both corners) are hand-off items too.

## Documents

| Document | Content |
|---|---|
| [doc/spec.rst](doc/spec.rst) | Specification: pixel function, architecture, memories, clocks, floorplan, budgets |
| [doc/interface.rst](doc/interface.rst) | Ports, packets, registers, frames, commit, resets and ordering rules |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, fixes and the runs that cover them, the clock tree review among them |
| [doc/floorplan_outline.rst](doc/floorplan_outline.rst) | Outline derivation and bank sites |
| [doc/layout.rst](doc/layout.rst) | Layout flow, rows and taps, spare cells, clock trees, hold repair and checks |
| [doc/setup.rst](doc/setup.rst) | Technology set-up: don't-use list, clock cells, layer RC, margins, adoption |
| [doc/integration.rst](doc/integration.rst) | Notes for chip integration and the hand-off views |
| [eco/](eco/) | ECO 2: RTL and bench patches, spare-cell, routing and splice scripts; the functional ECO flow of release 1.2 |
| [runs/](runs/) | Run table and run records |
| [tools/README.rst](tools/README.rst) | The synthesis, layout, simulation and equivalence tools, their versions and steps |

## Test

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the technology set-up check and its bad input; the bad inputs of the RC correlation, the margin coverage check
and the sign-off layout match; the sign-off command on the lock, the design description, the testbench, coverage and
mutants of ECO 2's configuration, on the patched copies of the RTL and bench (`signoff-function-eco`); the patch step
refusing a patch that does not apply (`eco-patch-case`); release 2.1's RTL failing the patched bench's core reset
test (`eco-frozen-case`); the synchronizer skew bench on the patched copy, which must fail without the term
`!core_ready_seen` (`eco-sync-skew`); the testbench's bad inputs; the functional ECO patch generator's bad inputs; the
flow through placement with scan stitched, the macro data registers at their pins and the spare cells placed; the
floorplan check and its bad inputs, among them a used spare left tied (`check_floorplan_eco_case`); the bad inputs of
the read path trace and of the clock, clock power and hand-off checks; the scan shift and four-state checks; the
equivalence check of the placed netlist against the RTL; and early sign-off on the placed DEF. `make signoff`, outside
CI, builds release 2.1's layout to GDS from a clean checkout, checks that its final DEF equals r27's, runs ECO 2 to
GDS, runs the sign-off command on `saentis_adb_eco2` and then the project's own checks on the ECO's layout: of the
specification's targets (the sign-off run's layout match, clock insertion and skew, clock latency at the slow and fast
corners, scan shift through every chain, four-state, hand-off views with their SDC and timing models read back in
OpenSTA, RC correlation at both corners, margin coverage of the base's stage slacks against the ECO's sign-off, the
set-up check, the floorplan check with the ECO's used spares), then the plan's insertion and skew budgets, which it
reports apart. `make release` does the same with the release bars, which compare the figures with runs/signoff.csv.
`make signoff-base` runs release 2.1's configuration on its own layout. `make help` lists the other targets.

## Requirements

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD
and OpenSTA, KLayout, Verilator, Python 3, the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros` in
`$PDK_ROOT`, and OpenROAD-flow-scripts in `$FLOW_HOME`. The synthesis, layout, simulation and equivalence tools and
the steps each one runs are listed in [tools/README.rst](tools/README.rst).
