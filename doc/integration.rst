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
specification. These notes describe release 3.0, a new layout of release 2.2's function that serves two speed grades
of ``core_clk``: 80 MHz (12.5 ns), the specification's grade, and 90 MHz (11.111 ns). ``fabric_clk`` runs at 50 MHz
and scan shift at 20 MHz at both grades. The outline, pin sides, pin order, pin rectangles and layers and the met5
grid are those of release 2.2, so either grade replaces release 2.2 on the chip without change (section 8).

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
Pixel output                        5.0 ns output delay against ``core_clk``, at both grades
``pix_ready`` and ``frame_sync``    5.6 ns input delay against ``core_clk``, at both grades
Core clock                          12.5 ns (80 MHz) or 11.111 ns (90 MHz), 3% setup uncertainty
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
of layout run r8_90, the layout of release 3.0 for both grades, are given below, measured on its final layout with the
parasitics that sign-off extracted at each corner and without derates (``make clock-latency`` in the record run). The
mean is taken over every flop of the clock, and the last column gives the port register farthest from it. Insertion
delay does not depend on the grade.

==============  ==============  ======  =========  =========  =========  =========  ==============
Clock           Corner          Sinks   Min (ns)   Mean (ns)  Max (ns)   Skew (ns)  Port regs (ns)
==============  ==============  ======  =========  =========  =========  =========  ==============
``core_clk``    ss_100C_1v60    10674   2.828      2.997      3.218      0.390      0.106
``core_clk``    ff_n40C_1v95    10674   1.031      1.108      1.191      0.160      0.039
``fabric_clk``  ss_100C_1v60    684     1.352      1.364      1.385      0.033      0.021
``fabric_clk``  ff_n40C_1v95    684     0.529      0.535      0.546      0.016      0.011
==============  ==============  ======  =========  =========  =========  =========  ==============

The ``core_clk`` sinks include the 16 clock pins of the macros and 121 spare flops, and the ``fabric_clk`` sinks 14
spare flops. The means equal sign-off's clock arrival figures of the record run at both grades, which also give
1.667 ns (``core_clk``) and 0.782 ns (``fabric_clk``) at ``tt_025C_1v80``. The latest ``core_clk`` sink lies 282 ps
inside the 3.5 ns limit with sign-off's extraction. Against release 2.2 the mean latency of ``core_clk`` at the slow
corner is 0.043 ns earlier and that of ``fabric_clk`` 0.023 ns earlier, so the chip must balance its side of the port
paths to the figures above again.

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

In test mode a fabric reset may also be given with ``fabric_clk`` stopped, and ``core_clk`` running or stopped. After
scan, a core reset and a fabric reset, both given with the clocks stopped, are enough: ``in_ready`` rises on its own
once both reset ports are high, ``test_mode`` is low and both clocks run, within the bounds of the interface
datasheet, section 6, and the block can be configured at once. Release 1.1 needed a second fabric reset with
``fabric_clk`` running before ``in_ready`` rose.

A core reset may be given with ``fabric_clk`` stopped, in function mode and in test mode, as a power-down or a clock
switch does. Once ``fabric_clk`` runs, the fabric side acts as after any core reset (interface datasheet, section 6.5).
Release 2.1 required ``fabric_clk`` to run during a core reset.

4 Test
======

The block has eight scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. No chain crosses a clock domain, so the
chip may shift them on separate clocks, and no chain needs a lockup latch. In test mode both chip selects of every
macro are held inactive, and the reset synchronizers pass the reset pins through. The macros are not tested by scan.
The chains of release 3.0 are given below: those of run r8_90, as the flow stitched them, with ECO 2's flops now in
the RTL and stitched like every other. The hand-off's chain list (``saentis_adb_scan_chains.tsv``) gives every
chain flop by flop, from ``scan_in`` to ``scan_out``.

=======  ===================================  ==============  ===============  ===========
Chains   Ports                                Domain          Flops per chain  Release 2.2
=======  ===================================  ==============  ===============  ===========
0, 1     ``scan_in[N]`` to ``scan_out[N]``    ``core_clk``    1506             1506
2        ``scan_in[2]`` to ``scan_out[2]``    ``core_clk``    1505             1506
3 to 5   ``scan_in[N]`` to ``scan_out[N]``    ``core_clk``    1505             1505
6        ``scan_in[6]`` to ``scan_out[6]``    ``core_clk``    1505             1504
7        ``scan_in[7]`` to ``scan_out[7]``    ``fabric_clk``  670              670
=======  ===================================  ==============  ===============  ===========

The chains hold 11,207 flops. At the shift clock of 20 MHz, one load of the longest chain takes 1506 cycles
(75.30 us).

The scan inputs' hold paths are timed in shift mode only. From release 2.0 the flow repairs them too, since its own
constraints leave the scan enable free and give the scan inputs shift mode's minimum input delays (Saentis-ADB layout,
section 4). Release 1.2 repaired function mode alone, and its smallest hold slack, +0.076 ns from ``scan_in[5]`` at
``ff_n40C_1v95``, was positive by chance. The shift SDC's minimum input delay on the scan inputs is 0 ns from the
reference register, and the chip should not bring a scan input earlier than that budget.

The 135 spare flops of release 3.0 (run r8_90) are off the chains (Saentis-ADB layout, section 2.1). A fix that uses one
leaves it unscanned unless the fix also wires it into a chain, as ECO 2 did.

5 Hand-off views
================

``make handoff`` builds the views below under ``build/handoff/`` from the final layout and then runs three checks on
them. The GDS, LEF, netlist, scan chain list and the SPEF of each corner are common to both grades. Function mode has
a timing model at each grade and corner, ``saentis_adb_func_<corner>.lib`` at 80 MHz and
``saentis_adb_func90_<corner>.lib`` at 90 MHz. The shift models ``saentis_adb_shift_<corner>.lib`` serve both grades,
because the grade changes only the reset and crossing bounds of shift mode, which put no arc in a model. Each grade
has its own stand-alone SDC for each mode: ``func.sdc`` and ``shift.sdc`` at 80 MHz, ``func90.sdc`` and
``shift90.sdc`` at 90 MHz. The core period is written in each file as a value. The chip picks a grade by the views it
reads and drives ``core_clk`` at that frequency; nothing in the layout or netlist differs between the grades. ``check_handoff`` holds the views to one port list and the LEF to the GDS on every layer,
``check_handoff_sdc`` reads each mode's SDC in plain OpenSTA at every corner, and ``check_handoff_models`` compares the
timing models with the block's own timing. The views are listed in the table below.

==========  ====================================================================================================
View        Content
==========  ====================================================================================================
GDS         The block with its macros as the kit's cells
LEF         Abstract with signal pins on met2 and met3, supply pins on met5, obstructions as in section 5.3
Liberty     One timing model for each set and corner, ``saentis_adb_<set>_<corner>.lib``, sets func, func90, shift
Netlist     Final Verilog netlist with scan, without tap and fill cells
Scan        The scan chains, flop by flop (``saentis_adb_scan_chains.tsv``)
SPEF        Extracted parasitics at each corner
SDC         ``func.sdc``, ``shift.sdc``, ``func90.sdc``, ``shift90.sdc``, stand-alone, port budgets resolved
==========  ====================================================================================================

5.1 Timing models
-----------------

Each model is written from the routed netlist and the SPEF of its corner, with the mode's hand-off SDC, in a session
of its own. The models are listed below. The cell is ``saentis_adb`` in every file, and the library name carries the
set and the corner, so the chip links the same cell and picks the library by grade and mode.

========================================  =====  ==============  ================================  =======
Library                                   Mode   Cells           SRAM view                         Derates
========================================  =====  ==============  ================================  =======
``saentis_adb_func_ss_100C_1v60``         func   ss_100C_1v60    typical (TT, 1.8 V, 25 C)         none
``saentis_adb_func_tt_025C_1v80``         func   tt_025C_1v80    typical                           none
``saentis_adb_func_ff_n40C_1v95``         func   ff_n40C_1v95    typical                           none
``saentis_adb_func90_ss_100C_1v60``       func   ss_100C_1v60    typical                           none
``saentis_adb_func90_tt_025C_1v80``       func   tt_025C_1v80    typical                           none
``saentis_adb_func90_ff_n40C_1v95``       func   ff_n40C_1v95    typical                           none
``saentis_adb_shift_ss_100C_1v60``        shift  ss_100C_1v60    typical                           none
``saentis_adb_shift_tt_025C_1v80``        shift  tt_025C_1v80    typical                           none
``saentis_adb_shift_ff_n40C_1v95``        shift  ff_n40C_1v95    typical                           none
========================================  =====  ==============  ================================  =======

The function-mode models hold ``test_mode``, ``scan_en`` and ``scan_in`` at 0 as the functional SDC does, so these
pins and ``scan_out`` have no arcs. The shift-mode models keep the shift SDC's clocks and budgets but leave
``test_mode`` and ``scan_en`` free, so that both get setup and hold arcs against both clocks. ``scan_in[6:0]`` and
``scan_out[6:0]`` are timed against ``core_clk``, and ``scan_in[7]`` and ``scan_out[7]`` against ``fabric_clk``.

5.2 Derates and estimates
-------------------------

The models carry none of the block's own derates. The block was signed off with 5% early and late derates on cell
and net delays and 10% on the SRAM macros' cell delays. The chip applies its own on-chip variation to the models' arcs
as it does to its own cells.

The SRAM macros have a typical view only, which is read at every corner. No port arc of the function-mode models
passes through a macro, but the clock tree drives the macros' clock pins, so the clock tree delays of the models
(``min_clock_tree_path`` and ``max_clock_tree_path``) and the arcs that depend on them are estimates at the slow and
fast corners. In the shift-mode models, the arcs of ``test_mode`` also reach the macros' chip selects and rest on the
typical view. Where the chip times such an arc, it must add the 10% derate that the block applied to the macros.

5.3 Abstract
------------

The LEF obstructs nwell, pwell, li1 and met1 to met4 over the whole block. met5 is not obstructed, because every met5
shape of the block belongs to the supply straps, which are the supply pins that the chip's met5 grid joins. The cut
layers between two obstructed metals (mcon, via to via3) are covered by those metals, and via4 lies under the supply
straps. ``check_handoff`` holds each of these layers in the GDS to the LEF's obstructions and pins, shape by shape,
and fails on any shape that lies outside them or on an obstruction over a supply pin.

5.4 Constraints
---------------

The hand-off SDC of each mode is generated from the block's own SDC of that mode on the final layout. It holds the
same clocks, case analysis, limits and exceptions, sources no file, and marks every clock as propagated. Each port
budget counts from the clock's arrival at a reference pin, the clock pin of the register nearest the clock's mean
arrival at every corner. The SDC is meant for timing the block alone with the hand-off netlist and SPEF, or flat under
its instance at the chip. With the Liberty models the chip's own SDC constrains the ports and the block's SDC is not
read.

The reference pins and the clock's arrival there (midway between early and late, with the SDC's derates, on the final
layout with sign-off's SPEF of each corner, read in OpenROAD) are given below for the layout of run r27.

==========  ========================================================================  ============  ============  ============
Clock       Reference pin                                                             ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
==========  ========================================================================  ============  ============  ============
core_clk    ``u_pixel_pipe.u_read_return.bank_word[238]$_DFF_P_/CLK``                 3.029 ns      1.686 ns      1.122 ns
fabric_clk  ``u_ingress_fifo.storage[8][29]$_DFFE_PP_/CLK``                           1.386 ns      0.785 ns      0.533 ns
==========  ========================================================================  ============  ============  ============

In plain OpenSTA, ``check_setup`` lists ``core_rst_n`` and ``fabric_rst_n`` without an input delay, and the first
stages of the reset synchronizers without a clocked check (two in func, four in shift). Each of them is bounded by
the ``set_max_delay`` of one core period (12.5 or 11.111 ns) on the asynchronous resets, and ``check_handoff_sdc`` passes such an item only where a
timed path starts or ends there.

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
the strap ends. The drop of the chip's own grid up to the strap ends is not part of it. The static drop of run r8_90,
as sign-off measured it in the record run with ideal supplies at the 156 points of each rail, is given below at each
grade's workload power.

======  =====  ========  ==========  ===============  =====================================
Rail    Grade  Drop      Drop (mV)   Share of budget  Worst place (x, y in um)
======  =====  ========  ==========  ===============  =====================================
VDD     90     0.289%    5.20        14%              ``ctree_node_41`` (1265.92, 1058.08)
VSS     90     0.284%    5.11        14%              ``ctree_node_4`` (1280.18, 1055.36)
VDD     80     0.263%    4.74        13%              ``ctree_node_41`` (1265.92, 1058.08)
VSS     80     0.258%    4.65        13%              ``ctree_node_4`` (1280.18, 1055.36)
======  =====  ========  ==========  ===============  =====================================

Sign-off put the block at 141.2 mW at 90 MHz and 133.0 mW at 80 MHz, at ``tt_025C_1v80`` on the ``workload`` test, of
which 84.3 mW and 82.0 mW are in the eight macros (10.5 and 10.3 mW each, above the 8 mW a macro assumed in section 2)
and 24.5 mW and 21.9 mW in the clock network. The worst drop lies near the middle of the core, among the top-level
clock buffers, as far from both strap ends as any point.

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

8 Changes from release 2.2
==========================

Release 3.0 is a new layout of release 2.2's function: ECO 2 is in the RTL, and the RTL, bench function and model are
otherwise those of release 2.2. The ports, the outline, the pin sides, order, rectangles and layers and the met5 grid
are release 2.2's, checked against a table written from its hand-off LEF (``make check_pins``), so either grade drops
in where release 2.2 stood. The cells, the chains and the clock trees are new. What the chip must take again:

- Clock latency: the means of section 3.1 are 43 ps (``core_clk``) and 23 ps (``fabric_clk``) earlier at the slow
  corner.
- Scan: the chains hold the same 11,207 flops in other orders and lengths (section 4); the chain list of the hand-off
  replaces release 2.2's.
- Grades: the 90 MHz grade has its own timing models (``saentis_adb_func90_*.lib``) and SDC (``func90.sdc``,
  ``shift90.sdc``); the 80 MHz views keep release 2.2's names. Shift-mode models serve both grades.
- Ports: no change of budget, function or latency. ``in_ready``'s bound after a core reset is release 2.2's.

The figures that the chip reads are compared below, from the record runs of both releases (run record Layout runs of
release 3.0, section 5).

=================================  ========================  ==============================================
Figure                             Release 2.2 (80 MHz)      Release 3.0, 80 MHz and 90 MHz
=================================  ========================  ==============================================
Setup slack, ss_100C_1v60          +0.895 ns                 +2.226 ns and +0.878 ns
Hold slack, ff_n40C_1v95           +0.104 ns (both modes)    +0.115 ns (both modes, both grades)
Core clock insertion (sign-off)    2.863 to 3.302 ns         2.828 to 3.218 ns
Core clock skew (sign-off)         0.439 ns                  0.390 ns
Power, typical                     144.9 mW                  133.0 mW and 141.2 mW
Clock network, typical             32.0 mW                   21.9 mW and 24.5 mW
Static drop, worst rail            0.309 %                   0.263 % and 0.289 %
Scan chains                        1506 (3), 1505 (3),       1506 (2), 1505 (5), 670
                                   1504, 670
=================================  ========================  ==============================================

Release 2.2's changes from release 2.1 are in the run record Releases, section Release 2.2 as its README gave it, and
in release 2.2's own integration notes at its commit.
