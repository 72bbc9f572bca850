..
   ---------------------------------------------------------------------------
   release21.rst  Release 2.1 against release 2.0
   ---------------------------------------------------------------------------

==================================
Release 2.1 against release 2.0
==================================

1 Runs
======

Release 2.1's figures come from its record run, layout run r27: ``make signoff SIGNOFF_FLAGS=--record THREADS=8``
from commit 0641c44, which wrote the rows of ``saentis_adb`` in ``runs/signoff.csv`` and ended ``SIGNOFF FAIL`` on
the faults group alone (run record Layout runs of release 2.1, section 4). Release 2.0's come from its release run
(r25). Power is at ``tt_025C_1v80`` on the ``workload`` activity, insertion and skew are the core clock's at
``ss_100C_1v60`` with sign-off's extraction and without derates (``make clock-latency``), and the breakdowns are
``scripts/power_breakdown.py`` on each run's folder.

2 Hold by mode
==============

The table below gives the worst hold slack at ``ff_n40C_1v95`` at each stage that repairs hold last, and sign-off's.
Both releases give the same figure in both modes.

======================================  ===========  ===========
Stage                                   Release 2.0  Release 2.1
======================================  ===========  ===========
Global routing, after repair            +0.150 ns    +0.150 ns
Routed hold stage, after repair         none         +0.113 ns
Sign-off, func and shift                +0.063 ns    +0.105 ns
Loss from the last repair to sign-off   87 ps        8 ps
Hold buffers (tree, global, routed)     814, 147, 0  911, 334, 457
======================================  ===========  ===========

3 Timing, correlation and clocks
================================

=========================================  ===============================  ===============================
Figure                                     Release 2.0                      Release 2.1
=========================================  ===============================  ===============================
Setup slack, ss_100C_1v60                  +1.004 ns                        +0.895 ns
Layer RC, slow corner: paths within 5 %    200 of 200, worst +2.43 %        200 of 200, worst +3.27 %
                                                                            (``pix_ready`` to a gate copy's
                                                                            enable)
Layer RC, slow corner: capacitance         -2.33 %                          +0.29 %
Layer RC, fast corner: paths within 5 %    199 of 200, worst +5.23 % (bank  200 of 200, worst -1.97 %
                                           5's read path, 0.669 ns)         (``pix_ready`` to an output stage
                                                                            flop)
Layer RC, fast corner: capacitance         -4.61 %                          -3.28 %
Bank 5's read path to ``fetch_data[5]``    0.669 ns, a repair buffer on     0.529 ns, no buffer, +0.49 %
(fast corner, extracted)                   its pin's net
Capture flop to its pin, farthest          399.9 um (median about 100 um)   23.7 um (median 11 um)
Core insertion, latest sink                3.400 ns                         3.302 ns
Core skew                                  0.394 ns                         0.439 ns
Port registers from the mean               0.104 ns                         0.139 ns
Fast corner core sinks                     not recorded                     1.045 to 1.250 ns
=========================================  ===============================  ===============================

Release 2.1's latest sink lies behind a far-tap repeater at the die's south-west corner, and its earliest behind
another at the north-east corner (Saentis-ADB design review, row R11).

4 Power, area and wire
======================

=====================================  ===========  ===========
Figure                                 Release 2.0  Release 2.1
=====================================  ===========  ===========
Block (``power_mw``)                   147.08 mW    145.06 mW
Clock network (``clock_power_mw``)     34.02 mW     32.04 mW
Registers (``sequential_power_mw``)    24.34 mW     24.37 mW
Other logic                            6.66 mW      6.61 mW
SRAM macros                            82.07 mW     82.05 mW
Spare clusters (placed layout)         118, 1.52 %  133, 1.70 %
Cell area (sign-off)                   732,526 um2  720,866 um2
Wire length                            5.807 m      5.780 m
Static drop, worst rail                0.343 %      0.309 %
=====================================  ===========  ===========

The clock network is 1.98 mW lower. By the classes of ``scripts/power_breakdown.py``, its top level takes 5.86 mW
against 7.56 mW (103 buffers against 128), its taps 3.49 against 4.19 mW, its second level 1.48 against 1.89 mW and
its gate copies 2.13 against 2.75 mW, while its leaves of flops take 9.13 against 8.38 mW (606 against 512), since the
capture and write registers of each bank now stand in rows along its pins, and the 13 far-tap repeaters (with five
other clock cells) take 0.82 mW. The routed balancing took out 641 of the tree stage's 1,502 trims (569 of 1,490 in
release 2.0). The spare cells' 139 flops take 0.51 mW, against 0.46 mW for release 2.0's 124. Cell area fell by
11,660 um2 although release 2.1 has 741 more hold buffers; the cause was not traced.
