..
   ---------------------------------------------------------------------------
   layout.rst  Layout of the block from placement to GDS
   ---------------------------------------------------------------------------

=====================
Saentis-ADB layout
=====================

1 Layout
========

The block is laid out by the stages of ``flow/flow.mk``. Each stage saves its
database under ``build/saentis_adb`` and runs again only when the content of
its inputs changes. The floorplan and placement settings are in
``flow/config.mk``, those of the later stages in ``flow/config_route.mk``.
The tool that runs each step is named in ``tools/README.rst``.

The stages after placement are listed below.

=========  ===============  ==============================================  ===============================
Stage      Target           Contents                                        Saved as
=========  ===============  ==============================================  ===============================
cts        ``make cts``     Clock trees, then repair against the port       ``cts.odb``, ``cts.def``,
                            budgets of the built trees                      ``cts.sdc``
grt        ``make grt``     Global routing, repair, antenna repair          ``grt.odb``, ``grt.sdc``
route      ``make route``   Detailed routing, filler cells                  ``route.odb``, ``route.def``
final      ``make final``   Metal fill, extraction and drop, GDS            ``final.odb``, ``final.def``,
                                                                            ``final.gds``, ``final.v``,
                                                                            ``final.spef``
=========  ===============  ==============================================  ===============================

``make signoff`` runs the full sign-off on the final layout, about 52
minutes on 8 jobs. Between layouts, ``make signoff-slack`` judges timing and
electrical limits alone in about 6 minutes.

2 Placement
===========

The placer's target density is 0.40. At 0.55 it packed the cells into the
middle of the spine, leaving its south and north ends empty, and global
routing overflowed there. At 0.30 it spread cells into the edge channels.

Besides the blockages of the floorplan note (Saentis-ADB floorplan outline
and bank sites, section 3), the edge channels carry hard blockages. Tie cells
(``conb_1``) keep one free site on either side at every legalization, since
some neighbours break rule npc.2 beside them.

The rows under the hard blockages are cut away by ``flow/tapcell.tcl``
before the taps are placed, as the floorplan note gives it. The tap step
then cuts the rows around the banks with a halo of 2 um. A row piece under
14 um that it leaves without a tap is removed, and a longer one without a
tap stops the flow. The floorplan at 11 boxes has no such piece.

2.1 Spare cells
---------------

Spare cells for metal-only fixes are added by ``flow/spare_cells.tcl`` after
global placement, once the scan chains are stitched, and are legalized with
the other cells. They stand in clusters whose cells are named ``spare_N_*``.
A cluster holds one ``sdfrtp_1`` and one set of gates (``nand2_1``,
``nor2_1``, ``and2_1``, ``or2_1``, ``xor2_1``, ``mux2_1``, two ``inv_2`` and
``buf_2``), and a ``conb_1`` that ties every input low and the flop's
``RESET_B`` high. Outputs are left open. Gates and tie cells are kept from
repair. The flops are not, because the core tree moves the clock pin of
every flop onto a leaf, and a flop kept from repair stops the tree builder.

The clusters stand on a 200 um grid over the registers, each at the register
nearest its grid point. A register that lies over 135 um from every cluster
with a flop of its clock gets a cluster of its own. The flop of a grid
cluster is clocked from ``core_clk`` or ``fabric_clk``, whichever clocks
most registers within 135 um, and the trees give it a leaf, so that spare
flops count in the insertion, skew and clock power figures. Two clusters
beside ``u_ingress_control`` and ``u_response_control`` hold two sets of
gates and four flops, two on each clock, for the fix of review finding H1
(Saentis-ADB design review, section 1.4), which needs a register and a
two-stage synchronizer into the fabric domain.

Spare flops are kept off the scan chains, with ``SCE`` and ``SCD`` tied low.
The chains and their list then do not depend on the spares, and a spare that
a fix takes as a synchronizer's first stage can never end a chain, which
the crossings check refuses. A spare flop that a fix uses is not scanned
unless the fix also wires it into a chain.

The spares of the placed layout are counted below by cell and place. The
fabric band is the part of the spine that holds the ``fabric_clk`` flops.

=============================  ===========  =====  ===========  =======  =======  ============  =====
Cell                           Reset units  Spine  Fabric band  P1 gaps  P0 gaps  End channels  Total
=============================  ===========  =====  ===========  =======  =======  ============  =====
``sdfrtp_1`` (``core_clk``)    4            54     0            30       10       15            113
``sdfrtp_1`` (``fabric_clk``)  4            0      6            0        0        0             10
``nand2_1``                    4            54     6            30       10       15            119
``nor2_1``                     4            54     6            30       10       15            119
``and2_1``                     4            54     6            30       10       15            119
``or2_1``                      4            54     6            30       10       15            119
``xor2_1``                     4            54     6            30       10       15            119
``mux2_1``                     4            54     6            30       10       15            119
``inv_2``                      8            108    12           60       20       30            238
``buf_2``                      4            54     6            30       10       15            119
``conb_1``                     2            54     6            30       10       15            117
Clusters                       2            54     6            30       10       15            117
=============================  ===========  =====  ===========  =======  =======  ============  =====

Together the spares take 10,540 um2, 1.50 % of the 703,149 um2 of standard
cells and taps of the placed layout. Every register lies within 134.8 um of
a cluster with a flop of its clock, and 5 spare flops and 27 spare gates
lie within 100 um of the centroid of each reset unit's cells. The floorplan
check (``make check_floorplan``) fails above 150 um, below 4 flops or 8
gates beside either unit, and above 2 % of the cell area.

3 Clock trees
=============

3.1 Core clock
--------------

``core_clk`` gets a designed tree, built by ``flow/clock_tree.tcl`` before
the tree builder runs. The tree of release 1.1 put every clock gate at the
leaf level with a copy for each group of eight flops, drove every cluster
and leaf with ``clkbuf_16`` and balanced the branches with ``clkbuf_1``
trim buffers. On the folded RTL (layout run r20) sign-off put that tree at
46.4 mW of the block's 159.5 mW, and its latest sink at 3.576 ns with a
skew of 0.529 ns. The tree of release 2.0 below is planned from r20's power
breakdown (section 3.6) and its tree-stage figures, and acts on the largest
terms first: the cluster and leaf buffers, the gate copies and the trim
buffers.

The stages from the pin to the sinks are listed below.

=====  ==============  =========================================================
Stage  Cell            Role
=====  ==============  =========================================================
1      clkbuf_16       Root beside the pin, driving the trunk to the middle of
                       the sinks
2      clkbuf_16       Hubs at the middle, at most 12 inputs each
3      clkbuf_16       Top level, at the middle, one child each, or two far
                       taps within 150 um
4      clkbuf_16       Second level, at most two taps within 500 um, for taps
                       within 1,000 um of the middle only
5      clkbuf_16       Taps, at most eight loads within 300 um
6      clkbuf_16, 8,   Clusters, at most ten leaves within 200 um, or a clock
       4, sdlclkp_4    gate copy with at most five leaves within 120 um
7      clkbuf_4, 8,    Leaves, at most 20 flops within 100 um: ``clkbuf_4`` for
       16              up to four flops, ``clkbuf_8`` above, each taken up a
                       size where its clock pins pass 0.22 ns of slew at the
                       slow corner
=====  ==============  =========================================================

The sinks are split into 16 groups of equal weight by two levels of
four-way splits, each at the median of the longer side, and each group is
served by one or more taps.

Clock gates stand at the cluster stage, where a copy drives up to five leaf
buffers of its own flops, and those leaves are idle while the gate is
closed. A gate there sees its clock a leaf stage (about 0.45 ns at the slow
corner) earlier than its flops, so a gate is raised only where its enable
slack, timed with ideal clocks before the tree, is at least 1.65 ns. That is
the tree stage's margin of 0.35 ns and the largest loss that the review
measured once the tree was built (1.27 ns, Saentis-ADB design review, row
T3), which adds the gate's own delay, the leaf stage, the move of the port
budgets' reference to the mean arrival and the derates. A gate below that
stays at the leaf level with a copy for each group of at most eight flops
within 50 um. The report after repair gives every gate's worst enable slack
over its copies and warns of a raised gate under 0.35 ns. The port 0 clock gates stand at the cluster stage and drive their
macro pin alone. Section 3.7 lists every gate with its place and enable
slack.

Taps more than 1,000 um from the middle are fed by a top-level buffer each,
or by one for two such taps within 150 um, with no second-level buffer
between. Two taps 450 um apart on one such wire put 0.864 ns of slew on
the farther tap's input at the slow corner, over the 0.75 ns limit. On r20 the second-level buffer behind a top-level wire of
1.2 to 2.4 mm took that wire's slew and put its taps up to 0.9 ns after the
taps near the middle. A repeater half way along those wires was tried and
made them later (section 3.8).

3.2 Balancing
-------------

After the tree is legalized, each cluster is measured at the slow corner
on the placement estimate. A cluster whose latest sink lies 0.25 ns or more
before the latest sink of the whole tree is first taken down a size
(``clkbuf_16`` to ``clkbuf_8`` to ``clkbuf_4``), which slows it and saves
power, as long as its output slew, taken from its load, stays under
0.22 ns. Otherwise a ``clkbuf_1`` is put ahead of it. The step is repeated
up to eight times, so that no cluster passes the latest sinks.

3.3 Scan enable and test mode
-----------------------------

The scan stitching builds buffer trees on ``scan_en`` and ``test_mode`` on
the first global placement. Their nets are constant in function mode, where
repair leaves them alone, so before the clock tree both trees are built
again from the legalized places of their loads: groups of at most 24 loads
within 300 um under ``buf_8`` (``buf_4`` for ``test_mode``), and above them
two buffers under a ``buf_16``, within twice the span at each level up to
1,200 um. Built on the first placement alone, a leaf came to drive flops of
a port band a gap away, with slews of 1.8 ns at the slow corner, and with
four buffers under each upper one the top net crossed the die with 0.9 ns.
Both builds, and the buffers on the scan inputs, use the procedures of
``flow/buffer_tree.tcl``. A gate copy's test enable joins the ``scan_en``
tree, and in shift mode every gate is open, so the tree runs free at
20 MHz.

3.4 Fabric clock
----------------

``fabric_clk`` reaches 668 flops and ten spare flops beside the north edge.
Its tree is left to the tree builder, with the kit's clock buffers and its
skew bounded by the budget.

3.5 Targets and screening
-------------------------

The targets of the tree are listed below. Clock power is sign-off's
``clock_power_mw`` at ``tt_025C_1v80`` on the ``workload`` activity, and a
goal in the configuration. Insertion and skew are those of ``make
clock-latency`` at the slow corner with sign-off's extraction.

=====================================  =========  =========  ==========  ==========
Figure                                 r20        Target     Offset      Screening
=====================================  =========  =========  ==========  ==========
Clock network power                    46.41 mW   35.0 mW    -0.59 mW    35.59 mW
Core insertion, latest sink            3.576 ns   3.2 ns     +0.007 ns   3.193 ns
Core skew                              0.529 ns   0.45 ns    +0.056 ns   0.394 ns
Port registers from the mean           0.102 ns   0.3 ns
=====================================  =========  =========  ==========  ==========

Ideas are judged on the tree stage, whose figures differ from sign-off's.
The offsets above were measured on r20 as sign-off's figure less the tree
stage's: ``make check_clock CLOCK_STAGE=cts`` for insertion and skew, and
``make clock-power-screen`` for power, which reads the tree-stage layout
with the workload activity of r20's sign-off run. Registers and enables keep
their names between layouts of one netlist, so their activity carries over,
and every pin behind a clock gate takes the gate's gated clock. Without
that, a gated branch counts as free-running. The review showed that r20's offsets
do not carry over to a tree of other branch kinds (Saentis-ADB design
review, row T2): the far taps' branches, which the estimate puts among the
latest, route 0.25 to 0.5 ns earlier. The insertion and skew budgets are
therefore judged on the release layout by ``make insertion-budget`` and
``make skew-budget``, own checks of the sign-off run.

The block power goal is r20's 159.52 mW less its clock power's excess over
35.0 mW (11.41 mW), plus 1.0 mW for the spare cells and the shift-mode hold
buffers: 149.1 mW. The 123 spare flops run free on their leaves at about
2.3 uW each, as r20's flops do on average, which is 0.3 mW, and the spare
gates are constant. Hold buffers on the chains switch with the data of the
flop ahead of them, about 0.1 uW each at the workload's rates, so that even
2,000 of them add 0.2 mW. The remaining 0.5 mW covers the spread between
layouts, which was 0.9 mW between r16 and r19.

3.6 Power breakdown of r20
--------------------------

The clock network of r20 at ``tt_025C_1v80`` on the ``workload`` activity is
broken down below by ``scripts/power_breakdown.py`` from its sign-off run.

=========================  ==========  =====  ==========  ===========  ========
Class                      Cell        Count  Internal    Switching    Total
=========================  ==========  =====  ==========  ===========  ========
Clusters                   clkbuf_16   482    6.81 mW     6.00 mW      12.81 mW
Clock gates and copies     sdlclkp_4   2,534  7.48 mW     1.28 mW      8.76 mW
Leaves                     clkbuf_16   310    4.40 mW     3.97 mW      8.37 mW
Top level                  clkbuf_16   78     1.14 mW     3.28 mW      4.43 mW
Taps                       clkbuf_16   142    2.00 mW     1.45 mW      3.44 mW
Trim buffers               clkbuf_1    1,211  1.57 mW     1.51 mW      3.08 mW
Leaves                     clkbuf_8    193    1.34 mW     0.86 mW      2.20 mW
Second level               clkbuf_16   78     1.09 mW     1.01 mW      2.09 mW
Fabric tree                clkbuf_*    38     0.20 mW     0.46 mW      0.66 mW
Hubs and root              clkbuf_16   9      0.13 mW     0.26 mW      0.39 mW
Macro clusters and leaves  clkbuf_*    24     0.16 mW     0.03 mW      0.19 mW
Clock network                          5,099  26.30 mW    20.11 mW     46.41 mW
=========================  ==========  =====  ==========  ===========  ========

Switching is the power of each buffer's output net, wire and pins, so the
leaves' switching is that of the flops' clock pins and the leaf wires. Of
the rest of the block, sign-off puts 23.87 mW in the registers (15.90 mW in
the pixel pipe, 3.79 mW on the fabric side, 3.07 mW in the banks), 7.17 mW
in the other logic and 82.07 mW in the SRAMs.

4 Timing repair
===============

Repair runs at the slow and fast corners, with the SRAM's typical view at
both. It holds the set-up's stage margins for setup (0.60 ns at placement,
0.35 ns after the tree, 0.20 ns after global routing) and 0.15 ns for hold.
With 0.10 ns, hold at the fast corner came out at 9 ps in sign-off.

After the tree is built, the constraints are read again with the tree marked
as built, so that every port delay counts from the register nearest the mean
clock arrival. Repair then runs in the hook after the tree step.

The flow repairs against ``constraints/flow.sdc``, which reads the function
mode's constraints and then leaves ``scan_en`` and the scan inputs free.
Every flop is then timed through its data and its scan input at once, and
the scan inputs carry shift mode's minimum input delays, so hold repair and
each stage's hold report cover the chains and the scan inputs of shift mode
as well as the function mode's paths. Setup on the scan inputs is left to
sign-off's shift mode at 20 MHz. ``test_mode`` stays low, because the
paths that it opens in shift mode (the reset ports straight to the flops)
have no hold check. Release 1.2 repaired function mode alone, so its worst
hold path at sign-off, from ``scan_in[5]`` in shift mode at the fast
corner, stood at +0.076 ns by chance. In layout run r20 the function mode's
constraints left the chain net behind ``rebuffer20435`` unsized, at 412 fF
and a slew of 1.88 ns.

5 Routing
=========

Signals route on met1 to met4 and clocks on met3 and met4. The capacity of
each layer is reduced for global routing by the shares below, set in the
hook ahead of global routing, since the placer would read them too.

======  ==========
Layer   Reduction
======  ==========
met1    0.05
met2    0
met3    0
met4    0
======  ==========

With 0.2 on every layer the P0 gap mouths and the banks' outer pins
overflowed by about 1,800 tracks. With the shares above at most one track
remains over after repair, beside the port 0 pins of bank 5, and detailed
routing finishes without violations (``runs/global_route_overflow.rst``).

Repair at global routing aims 20 % under the slew and load limits, since
detailed routes and extraction raise the slews that the global routes give.

Antennas are repaired on the global routes with a margin of 30 % below the
allowed ratios, and again after detailed routing. The SRAM abstract states
no antenna gate area, so the flow reads a copy with 0.06 um2 on every input
pin.

6 Power grid
============

The grid has met1 followpins, met4 straps of 1.6 um every 27.14 um in the
spine and channels, and met5 straps of 1.6 um every 27.2 um for each supply
across the whole core, which are the block's supply pins. Each met5 strap
that crosses a bank's met4 ring carries vias there. The followpins run along
the rows only, so the edge channels and the hard-blocked mouths carry none.

The chip's grid feeds the met5 straps where they cross the west and east
core edges, and sign-off is given those 156 points for each supply. A strap
of 2839.58 um has 50.6 ohm (0.0285 ohm a square). Fed at both ends with its
current spread evenly, it drops I R / 8 at its middle, so the 2 % budget of
36 mV on met5 alone holds up to 5.7 mA a strap, 445 mA for the 78 straps of
a supply, or about 800 mW. Sign-off puts the block at 157 mW at the typical
corner, 82 mW of it in the banks, and measured a drop of 0.35 % (6.3 mV) on
each supply, the largest near the middle of the die.

7 Finishing
===========

Metal fill follows the platform's fill rules. The final report extracts with
the kit's maximum rules, which sign-off uses at the slow corner, and writes
``final.spef``. The GDS is streamed by the flow's KLayout merge from a copy
of the platform's layer file in which the fill of met1 to met5 goes to the
kit's fill layers (NUMBER/28), and the block's pin shapes are then copied
from datatype 16 to the drawing datatype 20 by ``flow/gds_pins.py``.

8 Clock insertion check
=======================

``scripts/clock_insertion.tcl`` measures, at one corner (slow unless
``CORNER=fast`` is set with the fast cell Liberty), the insertion
delay to every flop and every macro clock pin, the skew between the earliest
and the latest of them, and how far the registers on port paths lie from the
mean arrival of the flops. It fails above 3.5 ns, 0.6 ns and 0.3 ns, and when
a file is missing, a register clock pin has no single clock or no arrival, or
a clock reaches no sink. It runs in OpenROAD on a DEF, with parasitics from a
SPEF, an extraction or the placement estimate::

    make check_clock                  # final layout, final.spef
    make check_clock CLOCK_STAGE=cts  # the tree after repair, estimate
    make clock-latency                # final layout, slow and fast, sign-off's SPEF

``make clock-latency`` runs the slow and the fast corner each in a session of
its own, with the parasitics of the last full sign-off run, and gives the
latencies of the integration notes (Saentis-ADB integration notes,
section 3.1).

The kept bad case, ``tests/cases/clock_insertion_bad``, has a flop behind a
chain of 30 buffers and one on the pin, and must fail on both insertion and
skew::

    make check_clock_case
