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
Clock latency inside the block      At most 3.5 ns to every flop and macro, skew within 0.6 ns
Resets                              Asynchronous at the pins, held low at least 4 cycles of the slower clock
Clocks in shift mode                Both clock ports at 20 MHz, ``test_mode`` and ``scan_en`` high
Supply                              met5 straps of the block joined to the chip's met5 grid
IR drop                             2% per rail inside the block, at 8 mW per macro
==================================  ==============================================================================

3 Clocks and resets
===================

``core_clk`` and ``fabric_clk`` are asynchronous. Every crossing inside the block is synchronized, so the chip needs no
relation between them. Each reset is synchronized inside the block on assertion and on release, so a reset takes
effect two cycles of its clock after the pin falls and needs the clock running. Port latencies after a reset are given
in the interface datasheet, section 6.

4 Test
======

The block has eight scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. Chains 0 to 6 hold the ``core_clk``
domain and chain 7 the ``fabric_clk`` domain, so the chip may shift them on separate clocks. No chain needs a lockup
latch. In test mode both chip selects of every macro are held inactive, and the reset synchronizers pass the reset pins
through. The macros are not tested by scan.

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
