# Saentis-ADB

Saentis-ADB is the adaptive-driving-beam pattern generator of a DMD headlamp controller. It maps a 128x128 base light
distribution, held in eight 512x32 SRAMs, through the frame's homography onto a 1152x576 frame, interpolates two
pixels per clock in two bilinear lanes, attenuates them by a glare mask of up to 11 object boxes, and streams them to
the DMD formatter. Configuration and the distribution arrive in band on a 32-bit stream from the fabric clock domain.
It is one flat sky130hd block, `saentis_adb`, of 37,167 synthesized cells and eight `sky130_sram_2kbyte_1rw1r_32x512_8`
macros, closed at 80 MHz.

![Routed saentis_adb of release 2.0 (layout run r25), drawn from its final DEF by scripts/layout_picture.py (make picture) without met5](doc/images/saentis_adb_r25.png)

## Targets and results

The table below sets the targets against the release run of release 2.0: `make release` from a clean clone of the
release commit 7b5ba04 (tag v2.0) with an empty build folder, on eight threads, which rebuilt layout run r25 byte for
byte, gave `SIGNOFF PASS saentis_adb: 31 passed` with the release bars against the rows of `saentis_adb` in
runs/signoff.csv (written by the record run of 1beb0d7), and ran the own checks on the same layout. Figures marked CI
come from `make ci`. Timing through the SRAMs rests on their typical-only view with a 10% derate, so those paths are
estimates.

| Target | Limit or goal | Result | Source |
|---|---|---|---|
| Core clock at ss_100C_1v60 | 80 MHz, setup slack >= 0 | +1.004 ns | sign-off |
| Fabric clock | 50 MHz | met, setup slack >= 0 in both modes at every corner | sign-off |
| Hold, both modes, every corner | >= 0 with 50 ps uncertainty | +0.063 ns (func and shift, ff_n40C_1v95) | sign-off |
| Clock network power, tt_025C_1v80, `workload` | goal 35.0 mW | 34.02 mW (release 1.2: 46.64 mW) | sign-off, goals |
| Block power, same basis | goal 149.1 mW | 147.08 mW (release 1.2: 159.40 mW) | sign-off, goals |
| Core insertion delay, every flop and macro pin, sign-off's extraction | limit 3.5 ns, plan's budget 3.2 ns | 3.006 to 3.400 ns: limit met, **budget missed** | `make clock-latency`, `make insertion-budget` |
| Core clock skew, same basis | limit 0.6 ns, plan's budget 0.45 ns | 0.394 ns | `make clock-latency`, `make skew-budget` |
| Port registers against the mean arrival | within 0.3 ns | 0.104 ns | `make clock-latency` |
| Spare cells | at most 2 % of the cell area | 118 clusters, 124 flops, 1,080 gates: 1.52 % | `make check_floorplan` |
| Static IR drop per rail | <= 2% at 8 mW per macro | 0.343% (6.18 mV) | sign-off |
| DRC, LVS, antennas, routing | clean | clean | sign-off |
| Cells | about 37,000 | 37,167 synthesized (sign-off counts 37,159) | synthesis, sign-off |
| Die area (outline goal of the limits) | 6,037,000 to 6,160,000 um2 | 6,098,212 um2 (2848.78 x 2140.64 um) | sign-off |
| Conflict-free throughput | 2 pixels per clock | 2.0000 | sign-off bench `test=nominal` |
| Band at full steering | >= 1.6 pixels per clock | 2.0000 | sign-off bench `test=workload` |
| Layer RC against extraction (200 setup paths, both corners) | 5% each, 10% on capacitance | slow 200 of 200 (worst +2.43%); **fast 199 of 200** (worst +5.23%); capacitance -2.33%, -4.61% | `make rc-correlation` |
| Stage margins against sign-off | cover the loss | covered | `make margin-coverage` |
| Coverage, mutants | 90% lines and branches; 85% and 70% mutants | 100%, 100%; 93%, 100% | sign-off |
| Project faults in sign-off | each caught | 21 of 21 | sign-off |
| Hand-off models against block timing | agree | 30 figures within 0.020 ns (worst 7.7 ps) | `make handoff` |
| Scan shift, four-state | chains shift, no X | 8 chains, 11,202 flops; RTL and netlist pass | `make scan-shift`, `make four-state` |
| Equivalence | equal, registers paired | sign-off's equiv and rtl pass; CI proves the placed netlist | sign-off; CI |

## Release 2.0

Release 2.0 is a new layout revision of release 1.2's function. The RTL and the bench hold ECO 1, which release 1.2
applied as a patch; the core clock tree is built anew for power (clock gates at the cluster stage, leaves sized by
their load, and a balancing stage on the routed layout that takes out the trim buffers that the routes made
needless); 118 clusters of spare cells stand over the die for metal-only fixes; and the flow repairs hold for shift
mode's paths as well as function mode's. The layout document gives the tree's plan, the spares and the hold repair,
and the run record Core clock tree of release 2.0 the runs that decided them. Earlier releases and what they left
open are in the run record Releases.

Release 2.0 is **not signed off**. Its release run gave SIGNOFF PASS on `saentis_adb` with the release bars, both
power goals met, and `own checks: 8 passed, 2 failed`. The two own checks that fail stand in signoff/pending, and the
release is not signed off on them alone:

- `insertion-budget`: the core's latest sink comes at 3.400 ns against the plan's 3.2 ns budget (the 3.5 ns limit
  holds). The tree's median sink is at 3.17 ns, so no balancing brings the latest near 3.2 ns; ten screening runs and
  five routed runs are recorded in the run record Core clock tree of release 2.0.
- `rc-correlation`: at the fast corner one of the 200 worst setup paths, an SRAM read path of 0.669 ns, differs by
  +5.23 % (35 ps) between the technology set-up's layer RC and sign-off's extraction. The set-up stays unchanged in
  release 2.0, as the next block adopts it. The cause was not traced to the path's nets.

The run is recorded in the run records Releases and Release 2.0 against release 1.2.

Closed in release 2.0: the clock network's power (46.64 mW in release 1.2, goal 35.0 mW), the plan's skew budget
(0.45 ns), spare cells for metal-only fixes (none in release 1.2), and hold repair in shift mode (release 1.2's worst
hold path, from `scan_in[5]`, was positive by chance).

Open:

- The two own checks above (signoff/pending).
- A core reset given with `fabric_clk` stopped is not seen by the fabric side, so the core can replay ingress words
  and the fabric side can resend answers (design review, row H1). The interface datasheet, section 6.4, requires
  `fabric_clk` to run during a core reset. The spare cells beside `u_ingress_control` and `u_response_control` are
  sized for its fix, which is not made.
- When `test_mode` falls just after `fabric_rst_n` rises, the reset synchronizer gives one more cycle of fabric reset
  (row H8); in function mode `in_ready` rises three `fabric_clk` edges later after a fabric reset than in release 1.1
  (row H7). The datasheet's bounds hold.
- Mutants: 28 of 30 caught. `u_ingress_fifo.write_gray` never reset is hidden by the other domain's clear, and the
  term `!core_ready_seen` of the response read clear matters only when the two synchronizers resolve one edge apart.
  `make sync-skew` (in CI) fails without that term on a patched copy of the bench, but the locked bench cannot take a
  new test, so both still survive there.
- Hold at the fast corner came out at +0.063 ns in both modes, 0.087 ns under the flow's figure at global routing;
  the routed clock balancing runs after global routing and its effect on hold was not traced path by path.
- The routed clock balancing stage was added after the tree's review and has had no review of its own; sign-off of
  r25 covers its hold, slew and clock checks.
- The fast corner's 200 worst hold paths, which the RC correlation records beyond the specification's measure, have
  199 within the project's own 5 % bound (worst -5.11 %, 14 ps on a 0.274 ns chain path).
- The SRAM macros have a typical view only, so timing through them, their power and the drop are estimates. Density
  decks were not run. The fault commands run without CPU pinning.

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

It runs the technology set-up check and its bad input; the RC correlation's bad inputs; the sign-off command on the
lock, the design description, the testbench, coverage and mutants; the synchronizer skew bench, a patched copy of the
locked bench that must fail without the term `!core_ready_seen` (`sync-skew`); the testbench's bad inputs; the ECO
patch generator's bad inputs (`eco-patch-cases`); the flow through placement with scan stitched and the spare cells
placed; the floorplan check and its bad inputs; the bad inputs of the clock, clock power and hand-off checks; the scan
shift and four-state checks; the equivalence check of the placed netlist against the RTL; and early sign-off on the
placed DEF. `make signoff`, outside CI, builds the layout to GDS from a clean checkout, runs the sign-off command on
`saentis_adb` and then the project's own checks on the final layout (clock insertion and skew, clock latency at the
slow and fast corners, the plan's insertion and skew budgets, scan shift, four-state, hand-off views with their SDC
and timing models read back in OpenSTA, RC correlation at both corners, margin coverage, the set-up check). `make
release` does the same with the release bars, which compare the figures with runs/signoff.csv. `make help` lists
the other targets.

## Requirements

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD
and OpenSTA, KLayout, Verilator, Python 3, the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros` in
`$PDK_ROOT`, and OpenROAD-flow-scripts in `$FLOW_HOME`. The synthesis, layout, simulation and equivalence tools and
the steps each one runs are listed in [tools/README.rst](tools/README.rst).
