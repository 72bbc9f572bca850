..
   ---------------------------------------------------------------------------
   release2.rst  Release 2.0 against release 1.2
   ---------------------------------------------------------------------------

==================================
Release 2.0 against release 1.2
==================================

1 Runs
======

Release 2.0's figures come from its record run, layout run r25: ``make signoff SIGNOFF_FLAGS=--record THREADS=8``
from commit 1beb0d7, which gave ``SIGNOFF PASS saentis_adb: 30 passed`` and wrote the rows of ``saentis_adb`` in
``runs/signoff.csv``. Release 1.2's come from its record (ECO 1 on the release 1.1 layout) and, for the power
breakdown and hold by mode, from release 1.2 rebuilt from a clone of 6f76a41 on eight threads (``make eco-base-check
eco-final``, whose base check found the release 1.1 layout equal to r19's) and judged by the sign-off command's power
and slack checks alone (``signoff run signoff/saentis_adb_eco1.toml --only power`` and ``--only slack``). That run
gave release 1.2's recorded 159.395 mW and 46.644 mW again. The breakdowns are ``scripts/power_breakdown.py`` on each
run's folder. Power is at ``tt_025C_1v80`` on the ``workload`` activity; insertion and skew are the core clock's at
``ss_100C_1v60`` with sign-off's extraction, without derates (``make clock-latency``).

2 Power by group
================

=====================================  ===========  ===========
Group (sign-off)                       Release 1.2  Release 2.0
=====================================  ===========  ===========
Block (``power_mw``)                   159.40 mW    147.08 mW
Clock network (``clock_power_mw``)     46.64 mW     34.02 mW
Registers (``sequential_power_mw``)    23.90 mW     24.34 mW
Other logic                            6.78 mW      6.66 mW
SRAM macros                            82.07 mW     82.07 mW
=====================================  ===========  ===========

Of the registers, the pixel pipe takes 15.93 and 15.91 mW, the fabric side 3.79 mW in both, the banks 3.07 mW in
both and the register file 0.58 mW in both. Release 2.0's 124 spare flops take 0.455 mW, which is most of the
registers' rise, and its spare gates, whose inputs are tied, take none.

3 Clock network by class
========================

The clock cells are counted by class as ``scripts/power_breakdown.py`` names them. Release 1.2's tree stood its gate
copies at the leaf level, one for each group of up to eight flops; release 2.0's stands them at the cluster stage
with gated leaves below.

=============================  =====  ==========  =====  ==========
Class                          1.2    1.2 power   2.0    2.0 power
=============================  =====  ==========  =====  ==========
Root and hubs                  9      0.40 mW     17     0.75 mW
Top level                      75     4.33 mW     128    7.56 mW
Second level                   75     1.88 mW     95     1.89 mW
Taps                           139    3.36 mW     203    4.19 mW
Clusters                       482    12.94 mW    137    2.65 mW
Clock gates and copies         2,594  9.01 mW     764    2.75 mW
Leaves of flops                506    10.54 mW    512    8.38 mW
Gated leaves                   8      0.00 mW     1,349  2.77 mW
Trim buffers                   1,309  3.29 mW     939    2.24 mW
Macro clusters and leaves      16     0.19 mW     16     0.11 mW
Fabric tree                    27     0.69 mW     30     0.74 mW
Clock network                  5,240  46.64 mW    4,190  34.02 mW
=============================  =====  ==========  =====  ==========

In release 1.2 every tree buffer was a ``clkbuf_16`` but 200 of the 506 leaves of flops and the macro leaves, which
were ``clkbuf_8``. In release 2.0 the
taps are 102 ``clkbuf_16``, 69 ``clkbuf_8`` and 32 ``clkbuf_4``, the clusters 29, 37 and 71, and the leaves of flops
33 ``clkbuf_16``, 348 ``clkbuf_8`` and 131 ``clkbuf_4``; the routed balancing took 141 taps and clusters a size down,
took out 569 of the tree stage's 1,490 trims and added 18. Release 2.0 has more top-level buffers, since its far taps
are fed in pairs straight from the top level: their long wires take 5.68 of the top level's 7.56 mW.

4 Timing, drop, area
====================

=====================================  =====================  =====================
Figure                                 Release 1.2            Release 2.0
=====================================  =====================  =====================
Core insertion, latest sink            3.457 ns               3.400 ns
Core skew                              0.386 ns               0.394 ns
Port registers from the mean           0.115 ns               0.104 ns
Setup slack, ss_100C_1v60              +0.908 ns              +1.004 ns
Hold slack, ff_n40C_1v95, func         +0.116 ns              +0.063 ns
Hold slack, ff_n40C_1v95, shift        +0.076 ns              +0.063 ns
Hold buffers                           1,110                  961
Static drop, worst rail                0.357 %                0.343 % (6.18 mV)
Cell area (standard cells and taps)    781,806 um2            732,526 um2
Wire length                            5.72 m                 5.81 m
Spare cells                            none                   118 clusters: 124 flops, 1,080 gates,
                                                              10,628 um2 (1.52 %)
=====================================  =====================  =====================

Release 2.0's worst hold path is the same in both modes. The flow held hold at +0.150 ns at global routing, so both
modes lost 0.087 ns to sign-off, against release 1.2's function-mode loss of 34 to 41 ps. The loss was not traced
path by path; the routed balancing, which runs after global routing, took 569 trims out and so brought some launching
flops earlier. Release 1.2's hold figures by mode are those of the rebuilt layout's slack check; its record gave
+0.076 ns as the block's worst.
