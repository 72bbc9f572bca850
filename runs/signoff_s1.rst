..
   ---------------------------------------------------------------------------
   signoff_s1.rst  First full sign-off run of the routed block
   ---------------------------------------------------------------------------

=============================================
First full sign-off run of the routed block
=============================================

1 Run
=====

Run s1 is the first full run of the sign-off command on the routed block, in both modes and at all three corners.
It read a snapshot of the layout that the flow wrote at 19:27 (run r14 of the run table, made from commit 82162bf with
the layout scripts that the following commits hold) and took 45 minutes on 8 cores. Its verdict was SIGNOFF FAIL,
with 28 checks passed and two failed::

    FAIL  electrical   17 of 19 items passed, 531 s
            fail slew/func/ss_100C_1v60: 8 pins over; worst scan_en_tree_4_0/A 0.8982 ns (at most 0.75)
            fail slew/shift/ss_100C_1v60: 8 pins over; worst scan_en_tree_4_0/A 0.8982 ns (at most 0.75)
    PASS  slack        45 of 45 items passed, 536 s
    PASS  drc          3 of 3 items passed, 2717 s
    PASS  lvs          10 of 10 items passed, 1814 s
    PASS  ir           2 of 2 items passed, 1498 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for saentis_adb: run once with --record, and commit it
    SIGNOFF FAIL saentis_adb (not signed off): 28 passed; failed: electrical, record

2 Figures
=========

The main figures of the run are given below.

==================================  ==================  ==========================
Figure                              Limit               s1
==================================  ==================  ==========================
Setup slack, ss_100C_1v60           >= 0                +1.052 ns
Hold slack, worst corner            >= 0                +0.101 ns (ff, shift)
Core clock latency, ss              <= 3.5 ns           3.279 ns
Core clock skew                     <= 0.6 ns           0.443 ns
Clock slew at tt                    <= 150 ps           124 ps
Port skew                           within limits       0.185 ns
Static IR drop                      <= 2%               0.35% (6.25 mV)
Power, workload                                         157 mW (82 mW macros)
Router and DRC violations           0                   0 and 0
Synthesized cells                   <= 1.5 x planned    38,032
Utilization (cells, taps, macros)                       51.1%
Mutants caught                      85%, 70% control    96.7%, 100%
Coverage, lines and branches        90%                 100%, 100%
==================================  ==================  ==========================

3 Causes and fixes
==================

The slew misses are the last level of the ``scan_en`` buffer tree, whose eight top buffers each drive a long span to
the groups below them. The tree is built by the scan stitching script and is kept from the flow's repair, so its
spans must be bounded there. The record check needs a row in ``runs/signoff.csv``, which only a run with
``--record`` writes, and CI cannot record.

Not checked in this run: density after fill (not asked for a plain block), the inside of the SRAM macros (black boxes),
and timing through the macros beyond the kit's typical view with its 10% derate, so those paths are estimates.
