..
   ---------------------------------------------------------------------------
   release30.rst  Layout runs of release 3.0
   ---------------------------------------------------------------------------

===========================
Layout runs of release 3.0
===========================

1 Release 2.2's RTL at 90 MHz
=============================

Release 3.0 closes ``core_clk`` at 11.111 ns (90 MHz) on a new layout that
both grades share. Its first run, b1, took release 2.2's RTL with ECO 2
rolled in, release 2.1's floorplan and flow, and the constraints with
``CORE_PERIOD`` at 11.111 ns through synthesis, placement, the clock tree
and global routing, with scan flops, clock gates, OCV derates and 0.334 ns of
setup uncertainty. Every run below was built on eight threads pinned to
cores 0 to 7 at commit ``f378f8b`` or later.

Synthesis times its own netlist against the period, so the 90 MHz netlist is
not release 2.2's. Its estimate gave -1.503 ns before any repair, with the
latest path a ripple compare of the glare mask. After buffering, placement
held 101 endpoints inside its 0.60 ns margin, the worst at +0.157 ns, and
sizing took them out at +0.2 % of cell area. No endpoint failed the period at
any stage. The stage figures are given below.

==========================================  ==========  ==========  ==========
Stage of b1                                 Setup (ns)  Endpoints   Overflow
                                                        under 0     (tracks)
==========================================  ==========  ==========  ==========
Synthesis estimate, before repair           -1.503      not given
Placement, before sizing                    +0.157      0
Placement, ideal clocks                     +0.976      0
Clock tree, propagated                      +0.570      0
Global routing, after repair                +0.355      0           1
Sign-off, slow corner (partial run)         +0.708      0
==========================================  ==========  ==========  ==========

The endpoints nearest to failing are sorted below into classes by
``make path-classes``, which times the placed layout with ideal clocks and
the global-routed one with propagated clocks, both on placement parasitics,
and groups one path for each endpoint by launching and capturing unit. The
net delays on every listed path are 0 to 7 % of its delay, so all are set by
logic depth, not by wire.

===============================================  =========  ==========  =========
Class (b1)                                       Placement  Global      Endpoints
                                                 (ns)       route (ns)  at global
                                                                        route
===============================================  =========  ==========  =========
``u_register_file`` to the glare mask            +0.999     +0.681      10
``u_fetch_request`` to the glare mask            +1.001     +0.704      7
Coordinate generator, within                     +1.013     +0.980      1
``pix_ready`` to the fetch arbiter               +1.020     +0.988      1
Glare mask to the output stage                   +0.976     over 1.0
Even lane, within                                +0.994     over 1.0
===============================================  =========  ==========  =========

The worst path of each class is the glare mask's box compare, a ripple of
ten full adders (``fa_2``, 0.75 to 0.80 ns each) behind the active box shape
or the requested position, which compares a box bound with the pixel
position. The worst at global routing, stage by stage (ns, delay and
arrival with the clock's 3.22 ns insertion):

::

    0.729   3.951  g_active_box[9].active_shape[0]/Q   (sdfrtp_1)
    0.438   4.390  two inverters                        (inv_2)
    0.382   4.772  _52063_/COUT                         (fa_1)
    1.149   5.920  inverter, _52065_/COUT               (fa_1)
    6.363  12.283  eight carry stages                   (fa_2)
    0.337  12.620  _52091_/X, below[10]/D               (o21a_1)

The classes that the plan names apart from these stand far from the period
on the release layout (section 4, run r6, global route, propagated clocks).

=======================================  ==========  ===========================================
Class                                    Worst (ns)   Path
=======================================  ==========  ===========================================
SRAM read (falling edge to capture)      +3.709      ``g_bank[7]`` ``dout1[5]`` to ``fetch_data[5]``
SRAM address and write                   +8.075      ``fetch_address_q[0]`` to ``addr1[0]``
Clock gate enable                        +0.949      ``pix_ready`` to the stall's gate copy
Output ports                             +3.069      ``pix_data[0]``
Crossings, fabric to core                +6.628      ingress FIFO word to ``out_data``
Crossings, core to fabric                +7.401      response FIFO word to ``out_data``
=======================================  ==========  ===========================================

No class fails, so none is fixed in the RTL: each RTL change must have a
failing path in a report as its reason, and there is none. The pipeline,
its latencies and ``N_BOXES`` are those of release 2.2, and no change needed
the review that a new pipeline stage asks for. The box compare is what the
next speed step would meet first: at 100 MHz (10 ns) its 1.0 ns of slack at
placement would be gone.

2 Floorplan and placement
=========================

2.1 East P0 gap
---------------

b1's global routing ended with one track over on one gcell edge, at
(2194.2, 1069.5) um in the mouth of the east P0 gap, where release 2.1
recorded the same overflow. Both banks' port 0 wires and the pixel port's
repair pass through the 80.26 um gap. r2 widened the P0 gap by two steps of
the 6.9 um macro grid (13.8 um), one from each end channel, which leaves the
end channels at 75.62 and 78.20 um against their 60 um minimum and the stack
centred as before. Global routing has ended with no overflow since, in every
run from r2 to r6.

2.2 Pins
--------

r2 placed every pin by its centre from the table of release 2.2's hand-off
LEF (``flow/pin_table_release22.tsv``). The north and south pins are 0.485 um
long, so their centres fall on half a database unit, and the rounding put one
edge off the 5 nm manufacturing grid. Detailed routing then left 204
off-grid violations on met2 at the north pins and did not close. r3 draws
each rectangle as the table gives it, and the pin check has found no
difference from release 2.2 on any run since.

2.3 Synchronizers and spare pairs
---------------------------------

r4 stacked the stages of each of the 10 synchronizers (46 stage links) in
adjacent rows, locked through detailed placement, and put two free pairs of
flops of each clock into the clusters beside ``u_ingress_control`` and
``u_response_control``. Its floorplan check found the worst stage link at
2.7 um, but the spare cells at 2.00 % of the cell area, on the limit. The
grid clusters still stood where release 2.0 had set them, and the new
placement had left registers out of their reach, so the filling rule had
added 27 clusters (160 in all). r5 lays the grid afresh over its own
placement, which gave 121 clusters and 1.54 %.

r5's floorplan check then found chain 3 ending on an output stage register
within four gates of ``pix_ready``. The chains are stitched after the first
global placement, and repair later rebuilt that register's data path. The
stitcher now keeps every flop within eight gates of a port or another domain
off the chain ends, twice the check's reach. The synchronizer stages are
also ordered on the chains at the place they take in their stack, so that
no stage's scan successor is left where the stage stood before.

3 Runs
======

The runs are listed below with the sign-off figures of partial runs (``--only
parasitics,slack,clocks,power``) at each grade. Power is at
``tt_025C_1v80`` on the workload's activity.

.. list-table::
   :header-rows: 1
   :widths: 6 26 11 11 10 12 12 12

   * - Run
     - Change
     - Setup at 90 MHz (ns)
     - Setup at 80 MHz (ns)
     - Hold (ns)
     - Clock power at 80 MHz (mW)
     - Block power at 80 MHz (mW)
     - Block power at 90 MHz (mW)
   * - b1
     - Release 2.1's floorplan
     - +0.708
     - +2.056
     - +0.100
     - 34.85
     - 148.34
     - 158.39
   * - r2
     - P0 gap, pins by centre
     - stopped: 204 off-grid violations at the north pins
     -
     -
     -
     -
     -
   * - r3
     - Pins as rectangles
     - +0.957
     - +2.305
     - +0.113
     - 23.60
     - 134.98
     - 143.40
   * - r4
     - Synchronizer stacks, pairs
     - not signed off: spares at 2.00 %
     -
     -
     -
     -
     -
   * - r5
     - Fresh spare grid
     - not signed off: chain 3 ends by ``pix_ready``
     -
     -
     -
     -
     -
   * - r6
     - Chain ends, stage order
     - +0.983
     - not kept
     - +0.098
     - electrical failed at both grades (section 4)
     -
     -
   * - r7
     - Test-mode slew repair
     - +0.983
     - +2.331
     - +0.098
     - not kept
     - 133.50
     - 141.72
   * - r8
     - Set-up's layer coverage 0.35
     - +0.878
     - +2.226
     - +0.115
     - 21.91
     - 133.01
     - 141.18

The figures of r7 and r8 come from their record runs (full sign-off, section
4). The clock network's power of r7 was not kept; its goal passed at both
grades.

4 Record layouts
================

4.1 r6 and r7
-------------

r6 (``730a789``) was the first full sign-off at both grades. Its electrical
check failed at both: the select net of both reset bypass multiplexers,
which only ``test_mode`` switches, ran 0.9 mm from one ``inv_2`` and
reached a slew of 1.155 ns against the 0.75 ns limit. Both modes hold
``test_mode`` constant, so no repair of the flow saw it. r7 adds a repair of
slew and load with ``test_mode`` free after the routed hold repair (layout
document, section 4.1); it added 7 buffers on 4 nets and resized 2 cells.

r7's record run, ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone
of ``a56e482`` on eight threads, gave ``SIGNOFF PASS`` on ``saentis_adb_90``
and on ``saentis_adb`` (30 passed each) and own checks 11 passed, 1 failed:
the RC correlation at the slow corner, 7 of the 200 worst setup paths
beyond 5 % (worst +7.35 %) and the capacitance +8.94 %. Its rows were
committed in ``0864820`` and replaced by r8's.

4.2 The set-up's finding
------------------------

The plan of release 3.0 adopted the technology set-up unchanged; the slow
corner's miss on r7 made that impossible. The layout has 4.25 M um of wire
against 5.78 M um in release 2.2 in the same outline, so its wires have
fewer neighbours than the set-up's wire model gives them, and the layer RC
reads high, most on met3 (+18 % by a per-layer fit of the extracted net
capacitance). The model's layer coverage changed from 0.5 to 0.35, and the
slow corner's guard against the stock values now holds resistance and wire
delay rather than each value (``ec5e0ed``). The cause, the fit, the four
settings tried and the check of release 2.2's layout with the new values are
in Technology set-up for sky130hd, section 3.4.

4.3 r8
------

r8 (``ec5e0ed``) is r7's flow with the changed set-up, built from synthesis
on. Global routing ended with no overflow. Placement held +0.981 ns with
ideal clocks, the tree +0.598 ns and global routing +0.723 ns at 90 MHz; the
routed hold stage gave +0.123 ns in both modes. The layer RC now reads lower,
so repair did less: the cell area fell from 664,681 to 656,038 um2 and the
setup slack at sign-off from +0.983 to +0.878 ns at 90 MHz, with every
stage's margin still covering its loss (``make margin-coverage``).

Its record run, ``taskset -c 7-14 make signoff SIGNOFF_FLAGS=--record
THREADS=8 PIN_CPUS=7-14`` from a clean clone of ``ec5e0ed`` with an empty
build folder (61 minutes), built a final DEF equal byte for byte to the one
built beside it in the working tree and gave::

    SIGNOFF PASS saentis_adb_90: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS saentis_adb: 30 passed; not applicable: frozen, rebuilt, levels, record
    own checks of the specification's targets: 12 passed, 0 failed
    plan's budgets: 1 met, 1 missed

with faults 26 of 26 and goals 6 of 6 in each. Its rows are in
``runs/signoff.csv`` (``ee844ab``). The own checks gave:

==============================  ==============================================================
Check                           r8 record run
==============================  ==============================================================
``check_clock``                 core 2.726 to 3.082 ns, skew 0.356 ns (flow's extraction)
``clock-latency``               core 2.828 to 3.218 ns, skew 0.390 ns, slow; 1.031 to 1.191 ns,
                                0.160 ns, fast (sign-off's extraction)
``scan-shift-final``            8 chains, 11,207 flops, 3,028 shift cycles
``four-state-final``            RTL and netlist pass
``handoff``                     20 views agree on 117 ports; 60 model figures within 0.020 ns
                                (worst 4.3 ps); the SDC of each grade and mode read back
``rc-correlation`` (90 MHz)     slow 200 of 200 (worst +2.75 %, capacitance +2.03 %); fast 200
                                of 200 (worst +1.47 %, -1.27 %); fast hold recorded, 193 of 200
``margin-coverage`` (90 MHz)    every stage of b1, r3 and r8 covered
``setup-check``                 10 files equal
``check_floorplan_final``       capture flops within 27.1 um, synchronizer stages within 2.9 um,
                                spares 1.56 %, two free pairs of each clock beside each unit
``check_pins``                  0 differences from release 2.2's table
``alignment-bench``             pass at 12.5 ns (1,780 cases) and 11.111 ns (1,980 cases)
``insertion-budget``            missed: 3.218 ns against 3.2 ns (listed)
``skew-budget``                 met: 0.390 ns against 0.45 ns
==============================  ==============================================================

5 Release 2.2 against release 3.0
=================================

Release 2.2's figures come from its record run (ECO 2 on the release 2.1
layout, section 5); release 2.2 was not signed off at 90 MHz, and the plan's
estimate of its slack there (-0.45 ns) was not measured. Release 3.0's come
from r8's record run. Power is at ``tt_025C_1v80`` on the workload.

======================================  ========================  ========================
Figure                                  Release 2.2               Release 3.0
======================================  ========================  ========================
Setup slack, func, ss_100C_1v60, 80     +0.895 ns                 +2.226 ns
Setup slack, shift, ss_100C_1v60, 80    +4.264 ns                 +5.619 ns
Setup slack, func, ss_100C_1v60, 90     not signed off            +0.878 ns
Setup slack, shift, ss_100C_1v60, 90    not signed off            +4.230 ns
Hold slack, both modes, ff_n40C_1v95    +0.104 ns                 +0.115 ns
Core insertion (sign-off's SPEF)        2.863 to 3.302 ns         2.828 to 3.218 ns
Core clock skew (sign-off's SPEF)       0.439 ns                  0.390 ns
Clock network power, 80 MHz             32.04 mW                  21.91 mW
Block power, 80 MHz                     144.91 mW                 133.01 mW
Clock network power, 90 MHz             not measured              24.54 mW
Block power, 90 MHz                     not measured              141.18 mW
Static drop, worst rail                 0.309 % (80 MHz)          0.263 % (80), 0.289 % (90)
Cells, synthesized                      36,773                    37,780
Cell area (sign-off)                    720,866 um2               656,038 um2
Wire length                             5.78 M um                 4.27 M um
Global route overflow                   1 to 2 tracks             0
DRC, LVS, antennas, routing             clean                     clean
======================================  ========================  ========================

Synthesis maps the netlist against the 90 MHz period, so it has 1,007 more
cells, yet the layout has 9 % less cell area and 26 % less wire: release
3.0 fixes every pin from the floorplan on and keeps the registers of each
clock gate together, which took the core tree from 659 gate copies in b1 to
58 from r3 on (section 3), and the clock network's power with it.

6 Release run
=============

``make release THREADS=8``, pinned to cores 7 to 14, from a clean clone of
``ceef96f`` with an empty build folder on 2026-12-22 (64 minutes), built a
final DEF equal byte for byte to r8's record run and gave::

    SIGNOFF PASS saentis_adb_90: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS saentis_adb: 31 passed; not applicable: frozen, rebuilt, levels
    own checks of the specification's targets: 12 passed, 0 failed
    plan's budgets: 1 met, 1 missed

Each configuration's record check passed 22 of 22 items against the rows of
``runs/signoff.csv``, its faults 26 of 26 and its goals 6 of 6. Every figure
of section 5 came out the same. The missed budget is the insertion budget,
3.218 ns against 3.2 ns, listed in ``signoff/pending``. The tag v3.0 is on
``ceef96f``.

CI, ``.ci/run`` with an empty ``HOME`` on a clean clone of ``ceef96f``
(``THREADS=6`` on cores 0 to 5), ended ``ci: 29 passed, 0 failed``.

7 Limits planning 37,000 cells
==============================

The limits of both configurations plan 37,000 cells, the size the
requirements give the block, in place of the 74,000 that release 3.0 was
signed off against, and the sign-off command's size check allows 1.5 times
the planned size. After the two limits files were copied again, on
2026-12-23 at the commit that copied them, ``signoff lock`` and
``signoff run signoff/NAME.toml --only lock,size -v`` on each configuration
(its own ``--out``, on the synthesized netlist of that commit) gave::

    LOCK PASS
    saentis_adb:    PASS  lock  3 of 3 items passed
                    PASS  size  2 of 2 items passed
                    pass cells: 37770 cells (at most 55500), buffers and ties aside; 37000 planned
    saentis_adb_90: PASS  lock  3 of 3 items passed
                    PASS  size  2 of 2 items passed
                    pass cells: 37770 cells (at most 55500), buffers and ties aside; 37000 planned

Both runs ended ``SIGNOFF PARTIAL`` (``--only``); no other check was run.
The synthesized netlist has 37,780 cells, 37,770 without buffers and ties,
the same netlist as the release run's.

The function-mode constraints' comment on the resets and the reset
crossing's reason in the block's sign-off configuration were changed in the
same session, and the hand-off was rebuilt with ``make handoff`` (its check
passed, 20 views on 117 ports). The flow of that commit, from an empty
build folder on eight threads, built the same synthesized netlist and a
final DEF equal byte for byte to the one the flow of ``ceef96f`` builds
(sha256 ``68aa740f...0e52f62`` from both), so the layout and the release
run's figures stand.
