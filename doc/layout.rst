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
clock_eco  ``make           Balancing of the routed core tree               ``clock_eco.odb``,
           clock_eco``      (section 3.2)                                   ``clock_eco.def``
hold_eco   ``make           Last hold repair, on the routed layout          ``hold_eco.odb``,
           hold_eco``       (section 4)                                     ``hold_eco.def``
final      ``make final``   Metal fill, extraction and drop, GDS            ``final.odb``, ``final.def``,
                                                                            ``final.gds``, ``final.v``,
                                                                            ``final.spef``
=========  ===============  ==============================================  ===============================

One layout serves both speed grades. The flow closes the 90 MHz grade: every
stage reads ``constraints/func.sdc`` with ``CORE_PERIOD`` at 11.111 ns, which
``flow/flow.mk`` exports, and the period is part of every stage's key.
``make signoff`` runs the full sign-off on the final layout at 90 MHz
(``saentis_adb_90``) and at 80 MHz (``saentis_adb``), then the own checks.
Between layouts, ``make signoff-slack`` judges timing and electrical limits
alone at 90 MHz.

2 Placement
===========

The placer's target density is 0.40. At 0.55 it packed the cells into the
middle of the spine, leaving its south and north ends empty, and global
routing overflowed there. At 0.30 it spread cells into the edge channels.

Besides the blockages of the floorplan note (Saentis-ADB floorplan outline
and bank sites, section 3), the edge channels carry hard blockages. Tie cells
(``conb_1``) keep one free site on either side at every legalization, since
some neighbours break rule npc.2 beside them.

Every signal pin is drawn at the floorplan from the table of release 2.2's
hand-off LEF (``flow/pin_table_release22.tsv``, written by
``scripts/pin_table.py``), as a rectangle on its layer and fixed, so that the
pin placer after the first global placement leaves it. A pin placed by its
centre would have put the edges of the 0.485 um pins off the manufacturing
grid. ``make check_pins`` compares the final DEF's pins, outline and met5
grid with the table.

The stages of every synchronizer (instances ``u_sync_*`` and
``u_reset_sync_*``) are stacked in adjacent rows at the mean place of their
last stages after global placement by ``flow/sync_place.tcl``, and locked
until detailed placement is done, because its improvement pass moves cells
by up to 13.6 um. Earlier stages go to the last, since the last stage drives
the logic of its domain. The chains are stitched with each stage at its
stack's place, so that no stage's scan successor stands where the stage was
before. The floorplan check bounds each stage's distance from the stage
before it, and from any buffer between them, to 20 um.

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
flops count in the insertion, skew and clock power figures. Two clusters,
set at the register nearest the centroid of ``u_ingress_control`` and of
``u_response_control`` in each placement, hold two sets of gates and eight
flops, two pairs on each clock. Each pair stands in adjacent rows as a
synchronizer's stages do, so that a metal-only fix can build a two-stage
synchronizer of either clock from one pair beside either unit. ECO 2 had to
take a synchronizer's second stage from a cluster 200 um away.

Release 2.1 kept release 2.0's 118 clusters where they stood, since the fix
of H1 was planned on them, and read their sites from ``flow/spare_sites.tsv``
(``make spare-sites``). Release 3.0 is a new layout with ECO 2 in its RTL,
so its grid is laid afresh over its own placement (``SPARE_SITES`` is empty
in ``flow/config.mk``). Release 2.0's sites over release 3.0's placement
left so many registers out of reach that the filling rule brought the
clusters to 160 and the spares to 2.00 % of the cell area (run record Layout
runs of release 3.0, section 2.3).

Spare flops are kept off the scan chains, with ``SCE`` and ``SCD`` tied low.
The chains and their list then do not depend on the spares, and a spare that
a fix takes as a synchronizer's first stage can never end a chain, which
the crossings check refuses. A spare flop that a fix uses is not scanned
unless the fix also wires it into a chain.

Release 2.2 was ECO 2 on release 2.1's spares, the fix of H1 (run record ECO
2 on the release 2.1 layout), which release 3.0 has in its RTL. A metal-only
ECO on a routed layout follows ``eco/spare_eco.mk``: a netlist change script
takes spares by query (ECO 2's, ``eco/eco2_spares.tcl``, is the worked
example and fits release 2.1's layout alone), the changed nets are routed in
a scratch session with every other net held as special wiring
(``eco/spare_route.tcl``), spliced into the base's DEF
(``eco/def_splice.py``), and the flow's final report and GDS merge run on the
result. The floorplan check judges such a layout with its list of used
spares: those take functional nets on every input and stand on their
chains, and every other spare keeps its ties and counts as free.

The spares of the placed layout are counted below by cell and place. The
fabric band is the part of the spine that holds the ``fabric_clk`` flops.

.. begin generated spare table

.. Generated by scripts/spare_table.py from layout run r8_90; do not edit by hand.

=============================  ===========  =====  ===========  =======  =======  ============  =====
Cell                           Reset units  Spine  Fabric band  P1 gaps  P0 gaps  End channels  Total
=============================  ===========  =====  ===========  =======  =======  ============  =====
``sdfrtp_1`` (``core_clk``)    8            64     0            21       12       16            121
``sdfrtp_1`` (``fabric_clk``)  8            0      6            0        0        0             14
``and2_1``                     4            64     6            21       12       16            123
``buf_2``                      4            64     6            21       12       16            123
``conb_1``                     2            64     6            21       12       16            121
``inv_2``                      8            128    12           42       24       32            246
``mux2_1``                     4            64     6            21       12       16            123
``nand2_1``                    4            64     6            21       12       16            123
``nor2_1``                     4            64     6            21       12       16            123
``or2_1``                      4            64     6            21       12       16            123
``xor2_1``                     4            64     6            21       12       16            123
Clusters                       2            64     6            21       12       16            121
=============================  ===========  =====  ===========  =======  =======  ============  =====

.. end generated spare table

Together the spares take 11,141 um2, 1.56 % of the 715,481 um2 of standard
cells and taps of the release layout (``make check_floorplan_final``, run
r8_90): 119 grid and filled clusters and the two beside the units. Every
register lies within 142.0 um of a cluster with a flop of its clock, since
legalization and repair move registers after the clusters are set. 9 spare
flops and 27 gates lie within 100 um of the centroid of each control unit,
and each unit has two free pairs of flops of each clock, each pair within
the synchronizer bound of 20 um. The floorplan check fails above 150 um,
below 8 flops or 8 gates or 2 free pairs of either clock beside either unit,
and above 2 % of the cell area.

2.2 Macro data registers
------------------------

The SRAM's read data is valid after the falling edge of its clock and is
registered at the next rising edge, so the capture flop sits at the pin. Its
read data pins drive at most 27.6 fF. Before global placement,
``flow/capture_place.tcl`` therefore sets every ``dout0`` and ``dout1`` pin's
capture flop, with the enable multiplexer before it, in the two whole rows
past the macro's 2 um halo, centred on its pin, the pins of an edge taking the
two rows in turn. Every ``din0`` pin's register, with its multiplexer, goes
in the three rows beyond. The cells are set FIRM, the scan chains are
stitched over these places, global placement places the rest around them,
and they are released to legalization with the spare cells, which moves
them a few sites around the taps. The table below gives the cells by port.

==========  ============================================  ======  ============
Pins        Cells                                         Rows    Cells a bank
==========  ============================================  ======  ============
``dout1``   ``fetch_data`` flop and its ``a22o_1``        1, 2    64
``dout0``   ``host_read_data`` flop and its ``a22o_1``    1, 2    64
``din0``    ``host_data_q`` flop and its ``a22o_1``       3 to 5  64
==========  ============================================  ======  ============

Release 2.0 held each port's capture cells in one band along the pin edge,
24 um deep and as long as the pins. The timing-driven placer pulled the
flops along it toward the lanes, up to 400 um from their pins, and repair
put a buffer on the pin's net. That wire, alone in a lightly used part of
the gap, read 35 % above extraction under the set-up's layer RC, and bank
5's read path failed the fast corner's correlation bound by 0.23 % (run
record Layer RC of release 2.1, sections 1 to 3). Held at its pin, the same
path is 0.14 ns shorter. On the release layout every capture flop lies
within 23.7 um of its pin, and the floorplan check fails above 30 um.

The write data registers of the four end banks had stood in the P0 gaps,
which their host bus passes, and their ``din0`` wires left through the gap
mouths toward the end channels. With the capture flops at the pins as
well, those mouths overflowed during global routing, and nets detoured by
up to 2.5 mm around the banks, with slews of up to 2.9 ns at the slow
corner. Placed at their own pins, the registers leave the P0 gaps to the
two banks that face them. Release 2.1's global route ended with one or two
tracks over beside the port 0 pins of banks 5 and 6, at the east P0 gap's
inner end, where the port 0 wires of both banks converge on the mouth.
Release 3.0 widens the P0 gap to 94.06 um (Saentis-ADB specification,
section 5), and its global route ends with no overflow (section 5).
On the release layout every capture flop lies within 26.0 um of its pin.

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
                       taps within 150 um, with a repeater half way to far
                       taps over 1,800 um away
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
made them later (section 3.8), so far taps get one only where the wire would
break the slew limit. Release 2.1 places the port 0 registers of the end
banks at their pins (section 2.2), so taps come to stand at the die's
corners. On layout r26 before the repeaters, two such taps 2.2 and 2.4 mm
from the middle read 0.756 and 0.763 ns of input slew at sign-off. A tap or
pair past 1,800 um therefore gets a ``clkbuf_16`` repeater half way, and
those branches come later: the latest core sink of r27 lies behind one.

3.2 Balancing
-------------

After the tree is legalized, each cluster is measured at the slow corner
on the placement estimate. A cluster whose latest sink lies 0.25 ns or more
before the latest sink of the whole tree is first taken down a size
(``clkbuf_16`` to ``clkbuf_8`` to ``clkbuf_4``), which slows it and saves
power, as long as its output slew, taken from its load, stays under
0.22 ns. Otherwise a ``clkbuf_1`` is put ahead of it. The step is repeated
up to eight times, so that no cluster passes the latest sinks.

The placement estimate is right on average but not branch by branch. On
the first routing of the release tree (the tree stage's layout routed as it
stood), sign-off's extraction put the sinks 0.001 ns later than the tree
stage's estimate on average, but single leaves from 0.277 ns earlier to
0.115 ns later. The earliest were leaves of far taps fed straight from the
top level (the host read registers of bank 3 came at 2.889 ns against
3.150 ns estimated), and they set a skew of 0.531 ns against 0.365 ns at
the tree stage. Of the 57 leaves whose sinks came after 3.35 ns, 52 lay
behind a trim buffer that the estimate had called for and the routes had
made needless. Balancing once more on the global routes did not converge
(section 3.8).

A stage after detailed routing, ``flow/clock_eco.tcl`` (``make
clock_eco``), therefore balances the routed tree. It extracts with the
final report's rules, measures every leaf's earliest and latest sink at the
slow corner without derates, and sets a floor 0.40 ns below the latest
sink. In each round it then

- takes out each trim buffer of the tree stage, the one nearest its load in
  a chain, under which every sink stays 0.02 ns or more above the floor
  without it, with the delay that it saves measured from its input to its
  load;
- takes a tap or cluster a size down (``clkbuf_16`` to ``clkbuf_8`` to
  ``clkbuf_4``), one cell on a path, where its output slew, from its load
  as in the tree stage's balancing, stays under 0.22 ns, its input slew is
  under 0.50 ns, and its latest sink keeps twice the added delay and
  0.02 ns before the tree's latest;
- puts a ``clkbuf_1`` ahead of each leaf whose earliest sink lies under the
  floor, unless that would bring its latest sink within 0.25 ns of the
  tree's latest;

and routes the changed nets incrementally, with every other net's route
kept, and measures again, for up to three rounds. The guards keep every
change from bringing a sink past the tree's latest sink, so the floor can
only come down from round to round. The 0.40 ns is the plan's
0.45 ns budget less the spread between this extraction and sign-off's,
which was up to 0.10 ns on single sinks and 24 ps on the skew. The input
slew bound keeps the far taps as they are: taken down a size, the first
such run rerouted their 1 to 2 mm input wires with antenna repair on them,
and one tap input came to 0.767 ns at the slow corner, over the 0.75 ns
limit.

On release 2.0's layout (r25) the stage took out 569 of the 1,490 trim buffers,
took 141 taps and clusters a size down and put 18 trim buffers ahead of
leaves (16 of far taps, a gated leaf and the port 0 gate of bank 7), in
three rounds; on its own extraction the core sinks went from 2.851 to
3.390 ns (0.539 ns of skew) to 2.987 to 3.372 ns (0.384 ns). On release
2.1's layout (r27) it took out 641 of 1,502, took 108 a size down and added
11, and its extraction put the core sinks at 2.866 to 3.257 ns (0.390 ns).
Section 3.8 gives sign-off's figures.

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
layouts, which was 0.9 mW between r16 and r19. Sign-off of the release
layout (r25) puts its 124 spare flops at 0.455 mW, more than this estimate
(Saentis-ADB design review, row T8), and its 961 hold buffers, 814 added
after the tree and 147 at global routing, among the 6.66 mW of logic
outside the registers.

The same goals hold at 80 MHz for release 3.0, which carries release 2.2's
room (2.96 mW of clock power, 4.19 mW of block power) into the 90 MHz
closure: the same netlist draws about 8/9 of its 90 MHz dynamic power at
80 MHz, so every cell that the closure adds is weighed against that room.
Each layout was screened on sign-off's partial runs at both grades (run
record Layout runs of release 3.0, section 3). The goals of ``saentis_adb_90``
carry the 80 MHz goals to 90 MHz part by part, as the table below gives
them. The clock network's power is dynamic and scales with the frequency.
The macros' power rose by 2.7 % from 80 to 90 MHz on b1's and r3's layouts
alike (82.05 to 84.28 mW), because most of it is the fixed 8 mW per macro.
The rest of the block, 31.91 mW of the 80 MHz goal outside the clock
network, the macros and leakage, is dynamic.

=====================  ==============  ==========  ===============
Part                   80 MHz goal     Scale       90 MHz goal
=====================  ==============  ==========  ===============
Clock network          35.00 mW        9/8         39.38 mW
Macros                 82.05 mW        1.027       84.28 mW
Other dynamic power    31.91 mW        9/8         35.90 mW
Leakage                0.14 mW         1           0.14 mW
Block                  149.1 mW                    159.7 mW
=====================  ==============  ==========  ===============

The configuration takes 39.4 mW and 159.7 mW.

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

3.7 Clock gates
---------------

The 83 clock gates of the core tree are listed below with their place, the
number of copies and the worst enable slack over their copies at the slow
corner: with ideal clocks before the tree, which decides the place, and
after the tree's repair, with the port budgets counted from the mean
arrival. A gate at the cluster stage needs 1.65 ns before the tree
(section 3.1) and keeps at least the tree stage's margin of 0.35 ns after
it; the report of the tree stage (FLW-0976) warns of any that does not
(FLW-0977), and none did. All 75 gates of registers stand at the cluster
stage, and the eight port 0 gates drive their macro pin alone; none stays
at the leaf level, since the tightest enable had 2.538 ns before the tree
at 90 MHz (3.337 ns at 80 MHz on release 2.1's r27). The tightest after the
tree are the frame-commit gates, whose enable ``copy_now`` takes
``frame_end`` from the ``pix_ready`` port: the eleven ``u_cg_active_box``
gates keep 0.911 ns or more and ``u_cg_active_h`` 1.361 ns. The table is
that of release 3.0's run r8_90 at 90 MHz.

.. begin generated gate table

.. Generated by scripts/gate_table.py from layout run r8_90; do not edit by hand.

======================================================================  =======  ======  ==========  ===============
Gate                                                                    Stage    Copies  Ideal (ns)  After tree (ns)
======================================================================  =======  ======  ==========  ===============
``u_pixel_pipe.u_coord_gen.g_slot[0].u_row_x.u_cg_row.u_cg``            cluster  4       7.722       5.286
``u_pixel_pipe.u_coord_gen.g_slot[0].u_row_y.u_cg_row.u_cg``            cluster  4       7.722       5.367
``u_pixel_pipe.u_coord_gen.g_slot[1].u_row_x.u_cg_row.u_cg``            cluster  4       7.093       5.566
``u_pixel_pipe.u_coord_gen.g_slot[1].u_row_y.u_cg_row.u_cg``            cluster  4       7.093       5.583
``u_pixel_pipe.u_coord_gen.g_slot[2].u_row_x.u_cg_row.u_cg``            cluster  4       6.256       4.789
``u_pixel_pipe.u_coord_gen.g_slot[2].u_row_y.u_cg_row.u_cg``            cluster  4       6.256       4.816
``u_pixel_pipe.u_coord_gen.u_stepper.u_cg_stepper.u_cg``                cluster  5       6.562       5.199
``u_pixel_pipe.u_coord_gen.u_tile_setup.u_cg_tile.u_cg``                cluster  2       8.184       6.577
``u_pixel_pipe.u_fetch_arbiter.u_cg_held.u_cg``                         cluster  6       7.055       6.583
``u_pixel_pipe.u_fetch_request.u_cg_request.u_cg``                      cluster  11      6.48        6.254
``u_pixel_pipe.u_glare_mask.g_box[0].g_unit.u_box.u_cg_box.u_cg``       cluster  1       6.48        6.591
``u_pixel_pipe.u_glare_mask.g_box[10].g_unit.u_box.u_cg_box.u_cg``      cluster  1       6.476       6.544
``u_pixel_pipe.u_glare_mask.g_box[1].g_unit.u_box.u_cg_box.u_cg``       cluster  1       6.47        6.563
``u_pixel_pipe.u_glare_mask.g_box[2].g_unit.u_box.u_cg_box.u_cg``       cluster  1       6.469       6.57
``u_pixel_pipe.u_glare_mask.g_box[3].g_unit.u_box.u_cg_box.u_cg``       cluster  1       6.469       4.737
``u_pixel_pipe.u_glare_mask.g_box[4].g_unit.u_box.u_cg_box.u_cg``       cluster  1       6.469       4.686
``u_pixel_pipe.u_glare_mask.g_box[5].g_unit.u_box.u_cg_box.u_cg``       cluster  1       6.469       4.825
``u_pixel_pipe.u_glare_mask.g_box[6].g_unit.u_box.u_cg_box.u_cg``       cluster  1       6.47        4.804
``u_pixel_pipe.u_glare_mask.g_box[7].g_unit.u_box.u_cg_box.u_cg``       cluster  1       6.47        5.237
``u_pixel_pipe.u_glare_mask.g_box[8].g_unit.u_box.u_cg_box.u_cg``       cluster  1       6.471       5.431
``u_pixel_pipe.u_glare_mask.g_box[9].g_unit.u_box.u_cg_box.u_cg``       cluster  1       6.474       5.397
``u_register_file.g_active_box[0].u_cg_active_box.u_cg``                cluster  2       2.543       1.377
``u_register_file.g_active_box[10].u_cg_active_box.u_cg``               cluster  2       2.541       1.441
``u_register_file.g_active_box[1].u_cg_active_box.u_cg``                cluster  3       2.538       1.255
``u_register_file.g_active_box[2].u_cg_active_box.u_cg``                cluster  2       2.538       1.304
``u_register_file.g_active_box[3].u_cg_active_box.u_cg``                cluster  2       2.538       1.307
``u_register_file.g_active_box[4].u_cg_active_box.u_cg``                cluster  2       2.539       1.319
``u_register_file.g_active_box[5].u_cg_active_box.u_cg``                cluster  2       2.539       0.947
``u_register_file.g_active_box[6].u_cg_active_box.u_cg``                cluster  1       2.539       0.911
``u_register_file.g_active_box[7].u_cg_active_box.u_cg``                cluster  1       2.539       1.456
``u_register_file.g_active_box[8].u_cg_active_box.u_cg``                cluster  2       2.539       1.457
``u_register_file.g_active_box[9].u_cg_active_box.u_cg``                cluster  1       2.542       1.316
``u_register_file.g_pending_box[0].g_field[0].u_cg_pending_box.u_cg``   cluster  1       7.944       6.952
``u_register_file.g_pending_box[0].g_field[1].u_cg_pending_box.u_cg``   cluster  1       7.804       6.565
``u_register_file.g_pending_box[0].g_field[2].u_cg_pending_box.u_cg``   cluster  1       7.968       6.415
``u_register_file.g_pending_box[10].g_field[0].u_cg_pending_box.u_cg``  cluster  1       7.648       6.732
``u_register_file.g_pending_box[10].g_field[1].u_cg_pending_box.u_cg``  cluster  1       7.604       6.794
``u_register_file.g_pending_box[10].g_field[2].u_cg_pending_box.u_cg``  cluster  1       7.62        6.746
``u_register_file.g_pending_box[1].g_field[0].u_cg_pending_box.u_cg``   cluster  1       7.791       6.963
``u_register_file.g_pending_box[1].g_field[1].u_cg_pending_box.u_cg``   cluster  1       7.804       6.899
``u_register_file.g_pending_box[1].g_field[2].u_cg_pending_box.u_cg``   cluster  1       7.873       6.876
``u_register_file.g_pending_box[2].g_field[0].u_cg_pending_box.u_cg``   cluster  1       7.801       6.545
``u_register_file.g_pending_box[2].g_field[1].u_cg_pending_box.u_cg``   cluster  1       7.868       6.477
``u_register_file.g_pending_box[2].g_field[2].u_cg_pending_box.u_cg``   cluster  2       7.701       6.373
``u_register_file.g_pending_box[3].g_field[0].u_cg_pending_box.u_cg``   cluster  1       7.819       6.407
``u_register_file.g_pending_box[3].g_field[1].u_cg_pending_box.u_cg``   cluster  1       7.857       6.62
``u_register_file.g_pending_box[3].g_field[2].u_cg_pending_box.u_cg``   cluster  2       7.8         6.786
``u_register_file.g_pending_box[4].g_field[0].u_cg_pending_box.u_cg``   cluster  1       7.044       6.523
``u_register_file.g_pending_box[4].g_field[1].u_cg_pending_box.u_cg``   cluster  1       7.342       6.399
``u_register_file.g_pending_box[4].g_field[2].u_cg_pending_box.u_cg``   cluster  1       7.498       6.298
``u_register_file.g_pending_box[5].g_field[0].u_cg_pending_box.u_cg``   cluster  1       7.457       6.544
``u_register_file.g_pending_box[5].g_field[1].u_cg_pending_box.u_cg``   cluster  1       7.541       6.542
``u_register_file.g_pending_box[5].g_field[2].u_cg_pending_box.u_cg``   cluster  1       7.464       6.543
``u_register_file.g_pending_box[6].g_field[0].u_cg_pending_box.u_cg``   cluster  1       7.444       6.411
``u_register_file.g_pending_box[6].g_field[1].u_cg_pending_box.u_cg``   cluster  1       7.381       6.372
``u_register_file.g_pending_box[6].g_field[2].u_cg_pending_box.u_cg``   cluster  1       7.407       6.551
``u_register_file.g_pending_box[7].g_field[0].u_cg_pending_box.u_cg``   cluster  1       7.384       6.805
``u_register_file.g_pending_box[7].g_field[1].u_cg_pending_box.u_cg``   cluster  1       7.315       6.703
``u_register_file.g_pending_box[7].g_field[2].u_cg_pending_box.u_cg``   cluster  1       7.443       6.859
``u_register_file.g_pending_box[8].g_field[0].u_cg_pending_box.u_cg``   cluster  1       7.422       6.697
``u_register_file.g_pending_box[8].g_field[1].u_cg_pending_box.u_cg``   cluster  1       7.484       6.754
``u_register_file.g_pending_box[8].g_field[2].u_cg_pending_box.u_cg``   cluster  1       7.473       6.796
``u_register_file.g_pending_box[9].g_field[0].u_cg_pending_box.u_cg``   cluster  1       7.922       7.076
``u_register_file.g_pending_box[9].g_field[1].u_cg_pending_box.u_cg``   cluster  1       7.961       7.092
``u_register_file.g_pending_box[9].g_field[2].u_cg_pending_box.u_cg``   cluster  1       7.849       7.049
``u_register_file.g_pending_h[0].u_cg_pending_h.u_cg``                  cluster  2       6.842       6.223
``u_register_file.g_pending_h[1].u_cg_pending_h.u_cg``                  cluster  1       7.58        6.629
``u_register_file.g_pending_h[2].u_cg_pending_h.u_cg``                  cluster  2       7.647       6.39
``u_register_file.g_pending_h[3].u_cg_pending_h.u_cg``                  cluster  1       6.69        5.999
``u_register_file.g_pending_h[4].u_cg_pending_h.u_cg``                  cluster  2       7.582       6.308
``u_register_file.g_pending_h[5].u_cg_pending_h.u_cg``                  cluster  2       6.901       6.191
``u_register_file.g_pending_h[6].u_cg_pending_h.u_cg``                  cluster  1       6.998       6.257
``u_register_file.g_pending_h[7].u_cg_pending_h.u_cg``                  cluster  1       6.666       5.889
``u_register_file.g_pending_h[8].u_cg_pending_h.u_cg``                  cluster  1       6.896       6.172
``u_register_file.u_cg_active_h.u_cg``                                  cluster  5       2.552       1.361
``g_bank[0].u_bank.u_cg_port0.u_cg``                                    macro    1       9.612       8.541
``g_bank[1].u_bank.u_cg_port0.u_cg``                                    macro    1       9.291       8.63
``g_bank[2].u_bank.u_cg_port0.u_cg``                                    macro    1       9.358       8.74
``g_bank[3].u_bank.u_cg_port0.u_cg``                                    macro    1       9.299       8.598
``g_bank[4].u_bank.u_cg_port0.u_cg``                                    macro    1       9.328       8.594
``g_bank[5].u_bank.u_cg_port0.u_cg``                                    macro    1       9.335       8.871
``g_bank[6].u_bank.u_cg_port0.u_cg``                                    macro    1       9.175       8.737
``g_bank[7].u_bank.u_cg_port0.u_cg``                                    macro    1       9.61        8.815
======================================================================  =======  ======  ==========  ===============

.. end generated gate table

3.8 Runs and results
--------------------

The tree was decided in screening runs A to J at the tree stage and in
routed runs r21 to r25 (run record Core clock tree of release 2.0). A
repeater half way along the long top-level wires (run B) made the far
branches later, since a ``clkbuf_16`` stage costs about 0.24 ns of its own
at the slow corner, and balancing once more on the global routes, tried on
run E's tree, moved the latest sink later at each pass (3.618, 3.671 and
3.783 ns on the global routes' estimate) and was dropped. The release
layout, r25, is run J's tree with the routed balancing of section 3.2. Its
figures from sign-off at ``tt_025C_1v80`` on the ``workload`` activity, and
from ``make clock-latency`` at the slow corner with sign-off's extraction,
are set against the targets below (n/m: not measured, since r21 was
stopped before its own checks).

=====================================  =========  =========  =========  =========  ==========
Figure                                 r20        r21        r25        r27        Target
=====================================  =========  =========  =========  =========  ==========
Clock network power                    46.41 mW   36.05 mW   34.02 mW   32.04 mW   35.0 mW
Block power                            159.52 mW  149.11 mW  147.08 mW  145.06 mW  149.1 mW
Core insertion, latest sink            3.576 ns   3.420 ns   3.400 ns   3.302 ns   3.2 ns
Core skew                              0.529 ns   0.531 ns   0.394 ns   0.439 ns   0.45 ns
Port registers from the mean           0.102 ns   n/m        0.104 ns   0.139 ns   0.3 ns
=====================================  =========  =========  =========  =========  ==========

Release 2.1's layout, r27, keeps the tree and adds the far-tap repeaters of
section 3.1. Both power goals and the skew budget are met on r25 and r27.
The insertion budget is missed by 0.102 ns on r27 and stands in the pending
list with the latest sink's path stage by stage (``make
insertion-budget``): 0.229 ns of wire and 3.073 ns in seven ``clkbuf_16``
stages and a ``clkbuf_8`` leaf, behind the repeater to the die's south-west
corner. The clock enters 1 mm south of the sinks' middle and each stage
takes 0.28 to 0.55 ns at the slow corner, so no balancing brings the latest
sink near 3.2 ns. The 3.5 ns limit holds with 0.198 ns to spare.

4 Timing repair
===============

Repair runs at the slow and fast corners, with the SRAM's typical view at
both. It holds the set-up's stage margins for setup (0.60 ns at placement,
0.35 ns after the tree, 0.20 ns after global routing) and 0.15 ns for hold
after the tree and after global routing. With 0.10 ns there, hold at the
fast corner came out at 9 ps in sign-off. The last hold repair, on the
routed layout, holds the set-up's routed hold margin of 0.05 ns
(section 4.1).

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

4.1 Hold after the clock tree's last change
-------------------------------------------

The routed balancing (section 3.2) changes the core tree after the last
repair of global routing, and in release 2.0 it took 569 trims out. That
layout (r25) held +0.150 ns of hold at global routing and +0.063 ns at
sign-off in both modes. Traced with ``scripts/hold_trace.tcl`` (run record
Layout runs of release 2.1, section 2), 20 ps of the 0.087 ns came from
detailed routes and extraction against the global routes (+0.130 ns on the
routed layout before balancing) and 67 ps from the balancing. The worst
paths were chain connections and row registers whose launch clocks came
65 ps earlier once the trims ahead of their leaves were out, with their
capture clocks unchanged. No hold repair ran after that.

The last hold repair therefore runs on the routed layout after the
balancing, as the stage ``hold_eco`` (``flow/hold_eco.tcl``). It extracts
both corners as sign-off does, with the kit's maximum and minimum rules and
the set-up's cut resistances, and repairs hold to the set-up's routed hold
margin of 0.05 ns (Technology set-up for sky130hd, section 4.1) under
``constraints/flow.sdc``, which times both modes' paths. The new buffers
are placed with every other cell locked, only their nets are routed again,
with every other route kept, and the layout is extracted again. The stage
then writes the hold and setup of each mode at both corners from that
extraction (``reports/hold_eco_func.txt`` and ``hold_eco_shift.txt``), which
the margin coverage check sets against sign-off. Repair also pads endpoints
that meet the margin with little to spare, by a rule of the tool's own, so
the routed margin is a floor that the stage's result exceeds rather than the
figure it aims at. On r27 it added 457 buffers and
took hold from +0.060 to +0.113 ns at the fast corner in both modes, with
setup at the slow corner unchanged at +0.794 ns, and sign-off's slack run
gave +0.105 ns.

Both modes hold ``test_mode`` constant, so no repair under case analysis
sees a slew on the nets that only it switches, while sign-off's slew check
takes every net. On release 3.0's run r6 the select net of both reset
bypass multiplexers, which synthesis shares, ran 0.9 mm from one
``inv_2`` and reached 1.155 ns against the 0.75 ns limit. The stage now
repairs slew and load once more with ``test_mode`` free, after the hold
repair, and its buffers are placed and routed with the others. On r7 it
added 7 buffers on 4 nets and resized 2 cells.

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
overflowed by about 1,800 tracks (run record Global route overflow). With
the shares above, release 2.1's 80.26 um P0 gap kept one or two tracks over
after repair at its east mouth. Widened to 94.06 um, it leaves global
routing with no overflow, and detailed routing finishes without violations.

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
