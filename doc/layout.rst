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

3 Clock trees
=============

3.1 Core clock
--------------

``core_clk`` gets a designed tree, built by ``flow/clock_tree.tcl`` before
the tree builder runs. Every sink lies the same number of stages below the
pin, and clock gates stand at the leaf level. The stages are listed below.

=====  ==========  =========================================================
Stage  Cell        Role
=====  ==========  =========================================================
1      clkbuf_16   Root beside the pin, driving the trunk to the middle of
                   the sinks
2      clkbuf_16   Hubs at the middle, at most 12 inputs each
3      clkbuf_16   Top level, one far child each
4      clkbuf_16   Second level, at most two children within 500 um
5      clkbuf_16   Taps, at most six clusters within 300 um
6      clkbuf_16   Clusters, at most ten leaves within 200 um
7      clkbuf_8,   Leaves: a buffer for at most 20 flops within 100 um
       clkbuf_16,  (``clkbuf_16`` above 8 flops), or a copy of a clock gate
       sdlclkp_4   for at most 8 of its flops within 50 um
=====  ==========  =========================================================

The sinks are split into 16 groups of equal weight by two levels of
four-way splits, each at the median of the longer side. A clock gate weighs
as many as its flops. Each group is served by one or more taps.

A clock gate whose flops lie apart is copied, one copy for each leaf group,
and the copies share the gate's enable. The copies' test enables get a
buffer tree of their own from ``scan_en``, because the scan enable nets are
constant in function mode, where repair leaves them alone, and the gate's
own net would then carry loads across the die. The port 0 clock gates,
which drive one macro pin each, stand at the cluster stage with a leaf
buffer after them. The ``clk1`` pins get a cluster and a leaf buffer of
their own.

3.2 Trimming
------------

After the tree is legalized, each cluster is measured at the slow corner on
the placement estimate, and a cluster whose latest sink lies 0.25 ns or more
before the latest sink of the whole tree gets a ``clkbuf_1`` ahead of it.
The step is repeated up to eight times, so that no cluster passes the
latest sinks.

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
``flow/buffer_tree.tcl``.

3.4 Fabric clock
----------------

``fabric_clk`` reaches 668 flops beside the north edge. Its tree is left to
the tree builder, with the kit's clock buffers and its skew bounded by the
budget.

3.5 Figures
-----------

The figures below were measured by ``make check_clock`` on the final layout,
with the slow-corner extraction of the final report and without the SDC's
derates, and by sign-off, whose latency is the mean arrival at the slow
corner and whose slew is taken at the typical corner.

=================================  ==========  ==========  ==========
Figure                             Check       Sign-off    Limit
=================================  ==========  ==========  ==========
``core_clk`` insertion, earliest   2.953 ns
``core_clk`` insertion, latest     3.370 ns                3.5 ns
``core_clk`` mean arrival          3.193 ns    3.287 ns
``core_clk`` skew                  0.417 ns    0.385 ns    0.6 ns
Port registers from the mean       0.123 ns    0.153 ns    0.3 ns
Clock pin slew                                 115 ps      150 ps
``fabric_clk`` insertion, latest   1.382 ns                3.5 ns
``fabric_clk`` skew                0.018 ns                0.6 ns
=================================  ==========  ==========  ==========

The tree meets the limits and the skew budget of 0.45 ns, and misses the
insertion budget of 3.2 ns by 0.17 ns. Before trimming, the branches to the
port bands in the gaps, which carry the longest wires from the middle of the
die, are the latest.

The cells of the tree on the last layout are counted below.

=================================  ==========  ============
Cells                              Count       Area
=================================  ==========  ============
Tree buffers, root to leaves       1,257       29,000 um2
Trim buffers                       1,129       4,238 um2
Clock gates, copies included       2,413       54,345 um2
Test enable buffers of the copies  351         4,497 um2
=================================  ==========  ============

Together they take about 11 % of the cell area. Sign-off puts the clock
network's power at 44 mW of the block's 157 mW at the typical corner.

4 Timing repair
===============

Repair runs at the slow and fast corners, with the SRAM's typical view at
both. It holds the set-up's stage margins for setup (0.60 ns at placement,
0.35 ns after the tree, 0.20 ns after global routing) and 0.15 ns for hold.
With 0.10 ns, hold at the fast corner came out at 9 ps in sign-off.

After the tree is built, the constraints are read again with the tree marked
as built, so that every port delay counts from the register nearest the mean
clock arrival. Repair then runs in the hook after the tree step.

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
