..
   ---------------------------------------------------------------------------
   signoff_r19.rst  Clean sign-off and release of layout r19
   ---------------------------------------------------------------------------

=========================================
Clean sign-off and release of layout r19
=========================================

1 Runs
======

Layout r19 is the 11-box RTL with the rows cut at the hard blockages and the scan enable tree rebuilt after the
clock tree. It was judged by two runs, each from a clean clone with an empty build folder, on eight threads. Both
built the layout from synthesis to GDS and then ran the sign-off command and the own checks in one make call.

==========  ========  =========================================  ===========================================
Run         Commit    Command                                    Sign-off verdict
==========  ========  =========================================  ===========================================
record      3220d0b   ``make signoff SIGNOFF_FLAGS=--record``    SIGNOFF FAIL: 29 passed, faults failed
release     719e0c3   ``make release``                           SIGNOFF PASS: 31 passed
==========  ========  =========================================  ===========================================

The record run wrote ``runs/signoff.csv``, which the release bars compare with. Its last line was::

    SIGNOFF FAIL saentis_adb (not signed off): 29 passed; failed: faults; not applicable: frozen, rebuilt, levels, record

The one failed item was a fault of the project's own, ``floorplan_bad``. The floorplan check caught the planted
outline, but printed an aspect of 1.4998 where the fault expected 1.5000, because the check now reads the core from
the rows and the hard blockages. The fault now expects the rule's text alone (commit 719e0c3). Commit 719e0c3
otherwise adds only the record, so both runs built the same layout: their final DEFs are equal byte for byte. The
release run's last line was::

    SIGNOFF PASS saentis_adb: 31 passed; not applicable: frozen, rebuilt, levels

Its faults check caught 20 of 20, and its record check found 22 figures within 2% of the record. DRC finished last,
66 minutes into the sign-off, as eight threads shared the machine with a CI run for the first 30 minutes.

2 Figures
=========

The main figures of the record run are given below, with those of r16 (Full sign-off of the last layout, run r16)
and r17, the first layout of the 11-box RTL.

=================================  ============  ============  ============
Figure                             r16           r17           r19
=================================  ============  ============  ============
Synthesized cells (sign-off)       38,032        36,784        36,784
Setup slack, ss_100C_1v60          +1.145 ns     +0.864 ns     +0.908 ns
Hold slack, ff_n40C_1v95           +0.081 ns     +0.125 ns     +0.076 ns
``core_clk`` mean latency          3.287 ns      3.376 ns      3.277 ns
Clock skew                         0.385 ns      0.395 ns      0.386 ns
Port registers from the mean       0.153 ns      0.135 ns      0.206 ns
Power, typical                     157.0 mW      160.0 mW      159.1 mW
Clock power                        44.4 mW       47.3 mW       46.6 mW
Static drop, worst rail            0.348 %       0.354 %       0.356 %
Slew checks over the limit         0             92 pins       0
Router violations, DRC markers     0, 0          0, 0          0, 0
Cell area (no taps or fill)        770,564 um2   766,027 um2   781,851 um2
Die area                           6,098,212     6,098,212     6,098,212 um2
Wire length                        5.34 m        5.56 m        5.71 m
Mutants, control mutants           96.7 %, 100   96.7 %, 100   100 %, 100 %
=================================  ============  ============  ============

r17 failed only the electrical check, on the clock gates' test enables (runs/runs.csv). Sign-off's utilization
figure went from 51.3 % to 53.0 % at r19 because it counts the core from the rows, which no longer run under the
hard-blocked channels; the outline is unchanged.

3 Own checks
============

The own checks of the record run, on its final layout, are given below.

=======================  ====================================================================  =========
Check                    Result                                                                Verdict
=======================  ====================================================================  =========
``check_clock``          ``core_clk`` 2.933 to 3.358 ns, skew 0.425 ns, port registers 0.147    pass
``clock-latency``        mean 3.277 ns (ss) and 1.204 ns (ff) for ``core_clk``; 1.395 and      pass
                         0.545 ns for ``fabric_clk``
``scan-shift-final``     8 chains, 11,202 flops, 3,026 shift cycles                            pass
``four-state-final``     RTL and netlist                                                       pass
``handoff``              15 views on 117 ports; SDC in 6 plain sessions; 30 model figures      pass
                         within 4.1 ps of the block's timing
``rc-correlation``       slow: 2.29 % worst, 200 of 200, -1.36 %; fast: 195 of 200, worst      fail
                         +15.51 %, -4.33 %
``margin-coverage``      r16, r17 and r19 covered at every stage                               pass
``setup-check``          10 files equal to the build's set-up                                  pass
=======================  ====================================================================  =========

The release run's own checks gave the same results on the same layout, and ended with 7 passed and 1 failed::

    own checks: 7 passed, 1 failed

4 Open points
=============

- Layer RC at the fast corner misses on 5 of 200 hold paths (runs/rc_correlation_fast.rst, section 5), so the
  own checks of both runs ended with 7 passed and 1 failed, and release 1.0 is not signed off in full.
- The core clock's latest sink, 3.358 ns by the clock insertion check and 3.457 ns with sign-off's extraction, meets
  the 3.5 ns limit and misses the 3.2 ns budget.
- Hold slack at the fast corner is 76 ps, in shift mode, with a hold margin of 0.15 ns in the flow.
- Density rules were not run (``[decks] density`` is not set).
