# Saentis-ADB

Saentis-ADB is the adaptive-driving-beam pattern generator of a DMD headlamp controller. It maps a 128x128 base light
distribution, held in eight 512x32 SRAMs, through the frame's homography onto a 1152x576 frame, interpolates two
pixels per clock in two bilinear lanes, attenuates them by a glare mask of up to 11 object boxes, and streams them to
the DMD formatter. Configuration and the distribution arrive in band on a 32-bit stream from the fabric clock domain.
It is one flat sky130hd block, `saentis_adb`, of 37,167 synthesized cells and eight `sky130_sram_2kbyte_1rw1r_32x512_8`
macros, closed at 80 MHz.

![Routed saentis_adb of release 2.1 (layout run r27), drawn from its final DEF by scripts/layout_picture.py (make picture) without met5](doc/images/saentis_adb_r27.png)

## Targets and results

The block is signed off when the sign-off command gives SIGNOFF PASS on `saentis_adb` with the release bars and every
own check of the specification's targets passes. The plan's clock budgets (3.2 ns insertion, 0.45 ns skew) are design
allocations under the specification's limits; `make release` judges and reports them too, a missed one stands in
signoff/pending, and it does not by itself withhold sign-off. The table below gives the figures of release 2.1's
release run: `make release` from a clean clone of the release commit 185670a (tag v2.1) with an empty build folder,
on eight threads, which rebuilt the record run's layout r27 byte for byte, gave `SIGNOFF PASS saentis_adb: 31 passed`
with the release bars against the rows in runs/signoff.csv, `own checks of the specification's targets: 9 passed, 0
failed` and `plan's budgets: 1 met, 1 missed`. Figures marked CI come from `make ci`. Timing through the SRAMs rests on
their typical-only view with a 10% derate, so those paths are estimates.

| Target | Limit or goal | Result | Source |
|---|---|---|---|
| Core clock at ss_100C_1v60 | 80 MHz, setup slack >= 0 | +0.895 ns | sign-off |
| Fabric clock | 50 MHz | met, setup slack >= 0 in both modes at every corner | sign-off |
| Hold, both modes, every corner | >= 0 with 50 ps uncertainty | +0.105 ns (func and shift, ff_n40C_1v95) | sign-off |
| Clock network power, tt_025C_1v80, `workload` | goal 35.0 mW | 32.04 mW (release 2.0: 34.02 mW) | sign-off, goals |
| Block power, same basis | goal 149.1 mW | 145.06 mW (release 2.0: 147.08 mW) | sign-off, goals |
| Core insertion delay, every flop and macro pin, sign-off's extraction | limit 3.5 ns | 2.863 to 3.302 ns | `make clock-latency`, `make check_clock` |
| Core clock skew, same basis | limit 0.6 ns | 0.439 ns | `make clock-latency`, `make check_clock` |
| Port registers against the mean arrival | within 0.3 ns | 0.139 ns | `make clock-latency` |
| Read data capture flop to its pin | within 30 um | 23.7 um on the final layout | `make check_floorplan`, run record |
| Spare cells | at most 2 % of the cell area | 133 clusters (release 2.0's 118 kept), 139 flops, 1,215 gates: 1.70 % | `make check_floorplan` |
| Static IR drop per rail | <= 2% at 8 mW per macro | 0.309% (5.57 mV) | sign-off |
| DRC, LVS, antennas, routing | clean | clean | sign-off |
| Cells | about 37,000 | 37,159 synthesized | sign-off |
| Die area (outline goal of the limits) | 6,037,000 to 6,160,000 um2 | 6,098,212 um2 (2848.78 x 2140.64 um) | sign-off |
| Conflict-free throughput | 2 pixels per clock | 2.0000 | sign-off bench `test=nominal` |
| Band at full steering | >= 1.6 pixels per clock | 2.0000 | sign-off bench `test=workload` |
| Layer RC against extraction (200 setup paths, both corners) | 5% each, 10% on capacitance | slow 200 of 200 (worst +3.27%), fast 200 of 200 (worst -1.97%); capacitance +0.29%, -3.28% | `make rc-correlation` |
| Stage margins against sign-off, setup and routed hold | cover the loss | covered (hold loss 8 ps against 0.05 ns) | `make margin-coverage` |
| Coverage, mutants | 90% lines and branches; 85% and 70% mutants | 100%, 100%; 93%, 100% | sign-off |
| Project faults in sign-off | each caught | 22 of 22 | sign-off |
| Hand-off models against block timing | agree | 30 figures within 0.020 ns (worst 9.1 ps) | `make handoff` |
| Scan shift, four-state | chains shift, no X | 8 chains, 11,202 flops; RTL and netlist pass | `make scan-shift`, `make four-state` |
| Equivalence | equal, registers paired | sign-off's equiv and rtl pass; CI proves the placed netlist | sign-off; CI |
| Plan's insertion budget | 3.2 ns | 3.302 ns: **missed**, listed | `make insertion-budget` |
| Plan's skew budget | 0.45 ns | 0.439 ns: met | `make skew-budget` |

## Release 2.1

Release 2.1 is a new layout revision of release 2.0's function; the RTL, bench and model are unchanged. Every SRAM
read data capture flop now stands beside its pin, as the specification registers read data at once, and each port 0
write data register beside its pin too; far clock taps get a repeater; the last hold repair runs on the routed
layout after the routed clock balancing; and the spare cells keep release 2.0's sites. The layout document gives the
changes (sections 2.1, 2.2, 3.1 and 4.1), the run records Layout runs of release 2.1 and Layer RC of release 2.1 the
runs and traces behind them, and the run record Release 2.1 against release 2.0 the before-and-after table.

Release 2.1 is **signed off**: SIGNOFF PASS with the release bars and every own check of the specification's targets
passing in its release run. The plan's insertion budget is missed and listed below. The run is recorded in the run
records Releases and Release 2.1 against release 2.0.

Closed in release 2.1:

- The fast corner's RC correlation: release 2.0's failing SRAM read path had its capture flop 146 um from its pin,
  with a repair buffer between, on two lone wires that the layer RC reads 42 to 45 % high, at the SRAM's most
  load-sensitive output. With the flop at its pin the path is 0.14 ns shorter and within 0.49 %; the set-up is
  unchanged.
- Hold after the last change to the clock tree: the routed hold stage repairs and reports both modes after the
  balancing, and sign-off's +0.105 ns is 8 ps under its report, against the set-up's routed hold margin of 0.05 ns.
  Release 2.0's 0.087 ns loss was 67 ps of launch clocks made earlier by the balancing and 20 ps of detailed routing.
- The review of the routed balancing, the routed hold stage and the register placement (design review, section 1.6).

Open:

- The plan's insertion budget (signoff/pending): the latest core sink comes at 3.302 ns against 3.2 ns, set by seven
  cell stages of 0.28 to 0.55 ns; the specification's 3.5 ns limit holds. No further attempt was made.
- Design review rows R1 and R5: the routed balancing takes trims out without looking at hold or at the fast corner;
  the routed hold stage restores hold, and the fast corner's core sinks spread 0.205 ns.
- Design review row R11: the far-tap repeaters hold both ends of the core sink range, and the skew is 11 ps inside
  its 0.45 ns budget.
- Design review row R3: the flow does not time the scan outputs in shift mode; sign-off gives them +0.395 ns or more.
- The global route ends with one or two tracks over at the east P0 gap's inner end, beside the port 0 pins of banks 5
  and 6, which the kept 80 um gap causes; detailed routing is clean.
- A core reset given with `fabric_clk` stopped is not seen by the fabric side, so the core can replay ingress words
  and the fabric side can resend answers (design review, row H1). The interface datasheet, section 6.4, requires
  `fabric_clk` to run during a core reset. The spare cells beside `u_ingress_control` and `u_response_control` are
  kept for its fix, which is not made.
- When `test_mode` falls just after `fabric_rst_n` rises, the reset synchronizer gives one more cycle of fabric reset
  (row H8); in function mode `in_ready` rises three `fabric_clk` edges later after a fabric reset than in release 1.1
  (row H7). The datasheet's bounds hold.
- Mutants: 28 of 30 caught. `u_ingress_fifo.write_gray` never reset is hidden by the other domain's clear, and the
  term `!core_ready_seen` of the response read clear matters only when the two synchronizers resolve one edge apart.
  `make sync-skew` (in CI) fails without that term on a patched copy of the bench, but the locked bench cannot take a
  new test, so both still survive there.
- The fast corner's 200 worst hold paths, which the RC correlation records beyond the specification's measure, have
  199 within the project's own 5 % bound (worst +6.67 %, 20 ps on a 0.300 ns chain path).
- The SRAM macros have a typical view only, so timing through them, their power and the drop are estimates. Density
  decks were not run. The fault commands run without CPU pinning.

Earlier releases and what they left open are in the run record Releases.

## Hand-off

`make handoff` builds the hand-off views of the final layout in `build/handoff/` and checks them: GDS, LEF, netlist,
SPEF at three corners, Liberty models for func and shift at three corners, and a stand-alone SDC for each mode. The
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
| [eco/](eco/) | The ECO flow: patch generator and layout ECO script for a functional ECO on a routed layout |
| [runs/](runs/) | Run table and run records |
| [tools/README.rst](tools/README.rst) | The synthesis, layout, simulation and equivalence tools, their versions and steps |

## Test

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the technology set-up check and its bad input; the bad inputs of the RC correlation, the margin coverage check
and the sign-off layout match; the sign-off command on the lock, the design description, the testbench, coverage and
mutants; the synchronizer skew bench, a patched copy of the locked bench that must fail without the term
`!core_ready_seen` (`sync-skew`); the testbench's bad inputs; the ECO patch generator's bad inputs (`eco-patch-cases`);
the flow through placement with scan stitched, the macro data registers at their pins and the spare cells placed; the
floorplan check and its bad inputs; the bad inputs of the read path trace and of the clock, clock power and hand-off
checks; the scan shift and four-state checks; the equivalence check of the placed netlist against the RTL; and early
sign-off on the placed DEF. `make signoff`, outside CI, builds the layout to GDS from a clean checkout, runs the
sign-off command on `saentis_adb` and then the project's own checks on the final layout: of the specification's
targets (the sign-off run's layout match, clock insertion and skew, clock latency at the slow and fast corners, scan
shift, four-state, hand-off views with their SDC and timing models read back in OpenSTA, RC correlation at both
corners, margin coverage, the set-up check), then the plan's insertion and skew budgets, which it reports apart.
`make release` does the same with the release bars, which compare the figures with runs/signoff.csv. `make help`
lists the other targets.

## Requirements

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD
and OpenSTA, KLayout, Verilator, Python 3, the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros` in
`$PDK_ROOT`, and OpenROAD-flow-scripts in `$FLOW_HOME`. The synthesis, layout, simulation and equivalence tools and
the steps each one runs are listed in [tools/README.rst](tools/README.rst).
