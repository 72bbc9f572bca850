# Saentis-ADB

Saentis-ADB is the adaptive-driving-beam pattern generator of a DMD headlamp controller. It maps a 128x128 base light
distribution, held in eight 512x32 SRAMs, through the frame's homography onto a 1152x576 frame, interpolates two
pixels per clock in two bilinear lanes, attenuates them by a glare mask of up to 11 object boxes, and streams them to
the DMD formatter. Configuration and the distribution arrive in band on a 32-bit stream from the fabric clock domain.
It is one flat sky130hd block, `saentis_adb`, of about 37,000 cells and eight `sky130_sram_2kbyte_1rw1r_32x512_8`
macros. Release 3.0 is one layout that serves two speed grades of `core_clk`: 90 MHz, which the flow closes, and the
specification's 80 MHz.

![Routed saentis_adb of release 3.0, layout run r8_90, drawn from its final DEF by scripts/layout_picture.py (make picture) without met5](doc/images/saentis_adb_r8_90.png)

## Targets and results

The layout is signed off when the sign-off command gives SIGNOFF PASS with the release bars on both configurations,
`saentis_adb_90` (`core_clk` at 11.111 ns) and `saentis_adb` (12.5 ns), and every own check of the specification's
targets passes on the layout at the grade named for it. The plan's clock budgets (3.2 ns insertion, 0.45 ns skew) are
design allocations under the specification's limits; a missed one stands in signoff/pending and does not by itself
withhold sign-off. The figures below are those of the release run of release 3.0: `make release` from a clean clone of
the release commit ceef96f (tag v3.0) with an empty build folder, on eight threads, which built the record run's final
DEF of layout r8_90 byte for byte and gave `SIGNOFF PASS saentis_adb_90: 31 passed` and `SIGNOFF PASS saentis_adb: 31
passed` with the release bars against the rows in runs/signoff.csv, then `own checks of the specification's targets:
12 passed, 0 failed` and `plan's budgets: 1 met, 1 missed`. Release 3.0 is **signed off** at both grades. The limits
plan 37,000 cells at both grades; the lock check and the size check pass on both configurations on the same netlist
and final DEF (Layout runs of release 3.0, section 7). Timing through the SRAMs rests on their typical-only view with
a 10% derate, so those paths are estimates.

| Target | Limit or goal | 90 MHz grade | 80 MHz grade | Source |
|---|---|---|---|---|
| Core clock setup, ss_100C_1v60, func / shift | slack >= 0 | +0.878 / +4.230 ns | +2.226 / +5.619 ns | sign-off |
| Fabric clock | 50 MHz | met in both modes at every corner | met | sign-off |
| Hold, both modes, every corner | >= 0 with 50 ps uncertainty | +0.115 ns (ff_n40C_1v95) | +0.115 ns | sign-off |
| Clock network power, tt_025C_1v80, `workload` | goal 39.4 mW (90), 35.0 mW (80) | 24.54 mW | 21.91 mW | sign-off, goals |
| Block power, same basis | goal 159.7 mW (90), 149.1 mW (80) | 141.18 mW | 133.01 mW | sign-off, goals |
| Static IR drop per rail | <= 2% | 0.289% (5.20 mV) | 0.263% (4.74 mV) | sign-off |
| Core insertion delay, every flop and macro pin, sign-off's extraction | limit 3.5 ns | 2.828 to 3.218 ns | same layout | `make clock-latency`, `make check_clock` |
| Core clock skew, same basis | limit 0.6 ns | 0.390 ns | same | `make clock-latency`, `make check_clock` |
| Port registers against the mean arrival | within 0.3 ns | 0.106 ns | same | `make clock-latency` |
| Pins and outline | release 2.2's, drop-in | 0 differences | same | `make check_pins` |
| Synchronizer stages, stage to stage | within 20 um | 2.9 um worst, 10 synchronizers | same | `make check_floorplan_final` |
| Read data capture flop to its pin | within 30 um | 27.1 um | same | `make check_floorplan_final` |
| Spare cells | at most 2% of the cell area | 121 clusters, 135 flops, 1,107 gates: 1.56% | same | `make check_floorplan_final` |
| Global route overflow, DRC, LVS, antennas, routing | none, clean | 0 tracks; clean | same | flow log; sign-off |
| Cells | about 37,000; 37,000 planned, at most 55,500 by the size check | 37,780 synthesized | same netlist | sign-off |
| Die area (outline goal of the limits) | 6,037,000 to 6,160,000 um2 | 6,098,212 um2 (2848.78 x 2140.64 um) | same | sign-off |
| Conflict-free throughput, band at full steering | 2, and >= 1.6 pixels per clock | 2.0000, 2.0000 | same | sign-off bench |
| Stale acknowledgement cases over every clock alignment | pass | 9 alignments, 1,980 cases | 8 alignments, 1,780 cases | `make alignment-bench` |
| Layer RC against extraction (200 setup paths) | 5% each, 10% on capacitance | slow worst +2.75%, fast +1.47%; capacitance +2.03%, -1.27% | judged at 90 MHz | `make rc-correlation` |
| Stage margins against sign-off, setup and routed hold | cover the loss | covered (b1, r3, r8) | judged at 90 MHz | `make margin-coverage` |
| Coverage, mutants | 90% lines and branches; 85% and 70% mutants | 100%, 100%; 96.7%, 100% | same | sign-off |
| Project faults in sign-off | each caught | 26 of 26 | 26 of 26 | sign-off |
| Hand-off views, SDC and models | agree | 20 views on 117 ports; 60 model figures within 0.020 ns (worst 4.3 ps) | both grades | `make handoff` |
| Scan shift, four-state | chains shift, no X | 8 chains, 11,207 flops; RTL and netlist pass | same | `make scan-shift-final`, `make four-state-final` |
| Set-up check | equal to the kit's | 10 files equal | same | `make setup-check` |
| Plan's insertion budget | 3.2 ns | 3.218 ns: **missed**, listed | same | `make insertion-budget` |
| Plan's skew budget | 0.45 ns | 0.390 ns: met | same | `make skew-budget` |

## Release 3.0

Release 3.0 rolls ECO 2 into the RTL and lays the block out anew, closed at 90 MHz, with release 2.2's ports, pins,
outline and met5 grid so that the chip swaps the grade without change. No path failed 90 MHz at placement, global
routing or sign-off, so no RTL change was made for timing and the pipeline and its latencies are release 2.2's. The
floorplan widens the P0 gap of each bank column by two steps of the 6.9 um macro grid, one from each end channel (no
overflow since), stacks every synchronizer's stages, fixes every pin from the floorplan on, and keeps two free pairs
of abutted flops of each clock beside the two control units. The technology set-up could not be adopted unchanged: on
the first record layout its layer RC read 8.9% high at the slow corner, because the new layout has a quarter less
wire; its layer coverage changed from 0.5 to 0.35 and the layout was built again with it (Technology set-up for
sky130hd, section 3.4). The run record Layout runs of release 3.0 gives the path classes at 90 MHz, the runs and the
table of release 2.2 against 3.0, and the integration notes, section 8, what the chip takes again.

Closed in release 3.0:

- The 90 MHz grade on a layout shared with 80 MHz, both signed off by the record run above.
- The plan review's findings Y1 to Y5 (design review, section 1.8): the alignment bench over every alignment of both
  grades, the power room kept at 80 MHz, the P0 gaps, margin coverage and RC correlation judged at 90 MHz, and the
  spare flop pairs.
- The global route's overflow at the east P0 gap, open since release 2.1.

Open:

- The plan's insertion budget (signoff/pending): the latest core sink comes at 3.218 ns against 3.2 ns, set by seven
  cell stages; the specification's 3.5 ns limit holds. No attempt was made in this release.
- The set-up's single value per layer: met3 reads above the other layers at every setting tried (Technology set-up,
  section 8).
- Design review rows K18, H7, H8, R1, R3, R5 and R11, as in release 2.2.
- Mutants: `u_ingress_fifo.write_gray` never reset still survives the locked bench (29 of 30 caught).
- The fast corner's 200 worst hold paths, recorded beyond the specification's measure: 193 within 5% (worst +6.98%,
  15.3 ps). The SRAM macros have a typical view only; density decks were not run; the fault commands run without CPU
  pinning.

Earlier releases and what they left open are in the run record Releases.

## Hand-off

`make handoff` builds the hand-off views of the final layout in `build/handoff/` and checks them: GDS, LEF, netlist,
the scan chain list, SPEF at three corners, Liberty models for func at each grade and for shift at three corners, and
a stand-alone SDC for each grade and mode. The Saentis-ADB integration notes give the clock latency, supply, reset,
scan and estimate tables, both grades, and what changed from release 2.2. For the next lighting block, the technology
set-up with its margin table, hold margin and the correlation records (Technology set-up for sky130hd, sections 3.4,
4 and 4.1) are hand-off items too.

## Documents

| Document | Content |
|---|---|
| [doc/spec.rst](doc/spec.rst) | Specification: pixel function, architecture, memories, clocks of both grades, floorplan, budgets |
| [doc/interface.rst](doc/interface.rst) | Ports, packets, registers, frames, commit, resets and ordering rules |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, fixes and the runs that cover them, release 3.0's plan review among them |
| [doc/floorplan_outline.rst](doc/floorplan_outline.rst) | Outline derivation and bank sites |
| [doc/layout.rst](doc/layout.rst) | Layout flow, rows and taps, spare cells, clock trees, power goals of both grades, hold repair and checks |
| [doc/setup.rst](doc/setup.rst) | Technology set-up: don't-use list, clock cells, layer RC, margins, adoption |
| [doc/integration.rst](doc/integration.rst) | Notes for chip integration and the hand-off views |
| [eco/](eco/) | The ECO method for the next metal-only change: spare selection, routing with held nets, the splice, the patch generator |
| [runs/](runs/) | Run table and run records |
| [tools/README.rst](tools/README.rst) | The synthesis, layout, simulation and equivalence tools, their versions and steps |

## Test

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the technology set-up check and its bad inputs (a changed fast-corner value, and a stock platform whose wire
delay exceeds the set-up's slow one); the bad inputs of the RC correlation, the margin coverage check and the sign-off
layout match; the check that `design_90.json` is `design.json` with the 90 MHz core clock; the sign-off command on the
lock, the design description, the testbench, coverage and mutants of `saentis_adb_90`; the testbench's bad inputs;
the synchronizer skew bench, which must fail without the term `!core_ready_seen`; the ECO patch generator's bad
inputs; the alignment bench at both periods and its planted fault; the flow through placement at 90 MHz with scan
stitched, the macro data registers at their pins and the spare cells placed; the floorplan check and its bad inputs;
the pin check's bad input; the bad inputs of the read path trace and of the clock, clock power and hand-off checks;
the scan shift and four-state checks; the equivalence check of the placed netlist against the RTL; and early sign-off
of the placed DEF at both grades.

`make signoff`, outside CI, builds the layout once to GDS from a clean checkout, runs the sign-off command on
`saentis_adb_90` and on `saentis_adb` side by side, and then the project's own checks of the specification's targets
on the layout: the sign-off runs' layout match and the hand-off views with their SDC and models (both grades), clock
insertion and skew, clock latency at the slow and fast corners, scan shift through every chain, four-state, the
set-up check, the floorplan check, the pin check (grade-free, one layout), the alignment bench at 12.5 and 11.111 ns,
and, judged at 90 MHz, the grade that the flow closes, the RC correlation at both corners (the 200 worst setup paths
under the 90 MHz constraints) and margin coverage (the flow's stage slacks against `saentis_adb_90`'s report). Then it
reports the plan's insertion and skew budgets apart. `make release` does the same with the release bars, which
compare the figures with runs/signoff.csv. `make help` lists the other targets.

## Requirements

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD
and OpenSTA, KLayout, Verilator, Python 3 with numpy, the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros`
in `$PDK_ROOT`, and OpenROAD-flow-scripts in `$FLOW_HOME`. The synthesis, layout, simulation and equivalence tools and
the steps each one runs are listed in [tools/README.rst](tools/README.rst).
