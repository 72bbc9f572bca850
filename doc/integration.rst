..
   ---------------------------------------------------------------------------
   integration.rst  Notes for chip integration
   ---------------------------------------------------------------------------

===============================
Saentis-ADB integration notes
===============================

1 Block
=======

``saentis_adb`` is one flat hard block with eight SRAM macros inside. It is placed once on the chip. Its ports,
packets and registers are given in the Saentis-ADB interface datasheet, and its function in the Saentis-ADB
specification.

2 Assumptions to confirm at chip level
======================================

The block was closed against the outside conditions listed below. Chip integration must confirm each of them or
return a changed figure.

==================================  ==============================================================================
Item                                Assumed
==================================  ==============================================================================
Input drivers                       ``sky130_fd_sc_hd__buf_2`` on every input
Output loads                        20 fF on every output
Ingress and response                9.0 ns input and output delay against ``fabric_clk``, from the mean arrival
Pixel output                        5.0 ns output delay against ``core_clk``
``pix_ready`` and ``frame_sync``    5.6 ns input delay against ``core_clk``
Clock latency inside the block      At most 3.5 ns to every flop and macro, skew within 0.6 ns (section 3.1)
Resets                              Held low at least 4 cycles of the slower clock, with that clock running (section 3.2)
Clocks in shift mode                Both clock ports at 20 MHz, ``test_mode`` and ``scan_en`` high
Supply                              Every met5 strap fed by the chip's grid at both core edges (section 6.1)
IR drop                             2% per rail inside the block, at 8 mW per macro (section 6.2)
==================================  ==============================================================================

3 Clocks and resets
===================

``core_clk`` and ``fabric_clk`` are asynchronous. Every crossing inside the block is synchronized, so the chip needs no
relation between them.

3.1 Clock latency
-----------------

The chip balances the clocks of the DMD formatter and the vision interface to the mean insertion delay of the block's
clock at the corner it times. The block's constraints count the port budgets from the same mean. The insertion delays
of run r16 are given below, measured on its final layout with the parasitics that sign-off extracted at each corner and
without derates (``make clock-latency``). The mean is taken over every flop of the clock, and the last column gives the
port register farthest from it.

==============  ==============  ======  =========  =========  =========  =========  ==============
Clock           Corner          Sinks   Min (ns)   Mean (ns)  Max (ns)   Skew (ns)  Port regs (ns)
==============  ==============  ======  =========  =========  =========  =========  ==============
``core_clk``    ss_100C_1v60    10862   3.074      3.287      3.459      0.385      0.153
``core_clk``    ff_n40C_1v95    10862   1.145      1.209      1.289      0.144      0.071
``fabric_clk``  ss_100C_1v60    668     1.396      1.404      1.414      0.018      0.010
``fabric_clk``  ff_n40C_1v95    668     0.537      0.546      0.551      0.013      0.008
==============  ==============  ======  =========  =========  =========  =========  ==============

The ``core_clk`` sinks include the 16 clock pins of the macros. The means equal sign-off's clock arrival figures of
run r16, which also gives 1.823 ns (``core_clk``) and 0.798 ns (``fabric_clk``) at ``tt_025C_1v80``. The latest
``core_clk`` sink lies 41 ps inside the 3.5 ns limit with sign-off's extraction, against 130 ps with the flow's own
(3.370 ns, ``make check_clock``).

3.2 Resets
----------

In function mode each reset pin reaches its flops only through the two-flop synchronizer of its domain, on assertion
and on release. There is no asynchronous path, so a reset takes effect only on edges of its own clock, and a reset
asserted while that clock is stopped does nothing until the clock runs. Port latencies after a reset are given in the
Saentis-ADB interface datasheet, section 6. The requirements on each reset are given below.

================  ==============  ===============================  =================================================
Reset             Clock needed    Takes effect after               Held low at least
================  ==============  ===============================  =================================================
``core_rst_n``    ``core_clk``    2 ``core_clk`` rising edges      4 cycles of the slower clock, both clocks running
``fabric_rst_n``  ``fabric_clk``  2 ``fabric_clk`` rising edges    4 cycles of the slower clock, both clocks running
================  ==============  ===============================  =================================================

A core reset also clears the fabric side of the FIFOs through a synchronizer into ``fabric_clk``, so ``in_ready`` falls
only after 2 ``core_clk`` and then 3 ``fabric_clk`` rising edges. In test mode the reset synchronizers pass the reset
pins through, and the resets act at once.

4 Test
======

The block has eight scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. No chain crosses a clock domain, so the
chip may shift them on separate clocks, and no chain needs a lockup latch. In test mode both chip selects of every
macro are held inactive, and the reset synchronizers pass the reset pins through. The macros are not tested by scan.
The chains of run r16, as the flow stitched them, are given below.

=======  ===================================  ==============  ===============
Chains   Ports                                Domain          Flops per chain
=======  ===================================  ==============  ===============
0 to 2   ``scan_in[N]`` to ``scan_out[N]``    ``core_clk``    1550
3 to 6   ``scan_in[N]`` to ``scan_out[N]``    ``core_clk``    1549
7        ``scan_in[7]`` to ``scan_out[7]``    ``fabric_clk``  668
=======  ===================================  ==============  ===============

The chains hold 11,514 flops. At the shift clock of 20 MHz, one load of the longest chain takes 1550 cycles
(77.5 us).

5 Hand-off views
================

``make handoff`` builds the views below under ``build/handoff/`` from the final layout, and ``make check_handoff``
holds them to one port list. Timing figures through the macros rest on the kit's typical-only SRAM view with a 10%
derate and are estimates. The Liberty views are written in function mode, so the scan ports have no arcs, and they
include the block's 5% derates, which a chip that applies its own derate must not count twice. The LEF obstructs met1
to met4, not li1.

==========  ===================================================
View        Content
==========  ===================================================
GDS         The block with its macros as the kit's cells
LEF         Abstract with pins and obstructions on met1 to met4, supply pins on met5
Liberty     Timing views at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
Netlist     Final Verilog netlist with scan
SPEF        Extracted parasitics at each corner
SDC         ``func`` and ``shift`` constraints
==========  ===================================================

6 Power supply
==============

6.1 Straps
----------

The block's supply pins are its met5 straps, 1.6 um wide at a pitch of 27.2 um for each supply, running east to west
across the whole core: 78 for ``VDD`` (y = 32.64 to 2127.04 um) and 78 for ``VSS`` (y = 19.04 to 2113.44 um).
Sign-off fed each strap at both ends, where it crosses the west and east core edges (x = 5.0 and 2843.78 um), 156
points for each supply and none between. The chip's met5 grid must feed every strap at both ends in the same way. A
strap fed at one end only drops up to four times as much, because the drop of evenly spread current goes from I R / 8
at the middle to I R / 2 at the far end.

6.2 Static drop
---------------

The block's share of the static budget is 2% of the 1.8 V supply on each rail (36 mV), counted inside the block from
the strap ends. The drop of the chip's own grid up to the strap ends is not part of it. The static drop of run r16, as
sign-off measured it with ideal supplies at the 156 points of each rail, is given below.

======  ========  ==========  ===============  =====================================
Rail    Drop      Drop (mV)   Share of budget  Worst place (x, y in um)
======  ========  ==========  ===============  =====================================
VDD     0.345%    6.21        17%              ``ctree_hub_1`` (1346.42, 998.24)
VSS     0.348%    6.26        17%              ``ctree_node_72`` (1359.76, 1006.40)
======  ========  ==========  ===============  =====================================

Sign-off put the block at 157 mW at ``tt_025C_1v80`` on the ``workload`` test, of which 82.1 mW is in the eight macros
(10.3 mW each, above the 8 mW a macro assumed in section 2) and 44.4 mW in the clock network. The worst drop lies near the middle of
the core, as far from both strap ends as any point.

7 Estimates
===========

The kit gives the SRAM macro a typical view only (``TT_1p8V_25C``). The figures that rest on it are given below, and
each is an estimate until a slow and a fast view of the macro exist.

=================================  ======================================================================
Figure                             Basis
=================================  ======================================================================
Slack of paths through a macro     The typical view at every corner, with a 10% derate on its delays
Read data capture                  The typical view's falling-edge read arcs, with the same derate
Macro power and the static drop    The typical view's power at ``tt_025C_1v80`` (82.1 mW for eight)
Latency at the macro clock pins    The typical view's pin capacitance at both corners
Timing views' arcs through macros  The same typical view (section 5)
=================================  ======================================================================
