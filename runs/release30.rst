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

===============================================  =========  =========  =========
Class (b1)                                       Placement  Global     Endpoints
                                                 (ns)       route (ns) at global
                                                                       route
===============================================  =========  =========  =========
``u_register_file`` to the glare mask            +0.999     +0.681     10
``u_fetch_request`` to the glare mask            +1.001     +0.704     7
Coordinate generator, within                     +1.013     +0.980     1
``pix_ready`` to the fetch arbiter               +1.020     +0.988     1
Glare mask to the output stage                   +0.976     over 1.0
Even lane, within                                +0.994     over 1.0
===============================================  =========  =========  =========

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

=======================================  =========  ===========================================
Class                                    Worst (ns)  Path
=======================================  =========  ===========================================
SRAM read (falling edge to capture)      +3.709     ``g_bank[7]`` ``dout1[5]`` to ``fetch_data[5]``
SRAM address and write                   +8.075     ``fetch_address_q[0]`` to ``addr1[0]``
Clock gate enable                        +0.949     ``pix_ready`` to the stall's gate copy
Output ports                             +3.069     ``pix_data[0]``
Crossings, fabric to core                +6.628     ingress FIFO word to ``out_data``
Crossings, core to fabric                +7.401     response FIFO word to ``out_data``
=======================================  =========  ===========================================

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

====  ===========================  =========  =========  =========  =========  =========  =========
Run   Change                       Setup at   Setup at   Hold       Clock      Block      Block
                                   90 MHz     80 MHz     (ns)       power at   power at   power at
                                   (ns)       (ns)                  80 MHz     80 MHz     90 MHz
                                                                    (mW)       (mW)       (mW)
====  ===========================  =========  =========  =========  =========  =========  =========
b1    Release 2.1's floorplan      +0.708     +2.056     +0.100     34.85      148.34     158.39
r2    P0 gap, pins by centre       stopped: 204 off-grid violations at the north pins
r3    Pins as rectangles           +0.957     +2.305     +0.113     23.60      134.98     143.40
r4    Synchronizer stacks, pairs   not signed off: spares at 2.00 %
r5    Fresh spare grid             not signed off: chain 3 ends by ``pix_ready``
r6    Chain ends, stage order      see section 4
====  ===========================  =========  =========  =========  =========  =========  =========

b1's clock network drew 34.85 mW at 80 MHz, 0.15 mW under the goal. Its core
tree had 4,510 cells and 659 clock gate copies, against 1,656 and 58 in r3.
The gated registers of b1 lay spread, so the tree split each gate into many
copies of at most ten leaves, while from r3 on the registers of each gate
stood within one group. The likely cause is that every pin is fixed from
the floorplan on, which b1's were not: its first global placement ran
without pins, and the pin placer then followed that placement. This is a
reading of the two layouts and was not measured apart, so the clock power
is watched on every later run.
