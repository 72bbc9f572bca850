..
   ---------------------------------------------------------------------------
   signoff_full.rst  Full sign-off of the last layout, run r16
   ---------------------------------------------------------------------------

============================================
Full sign-off of the last layout, run r16
============================================

1 Run
=====

The layout of r16 was judged by a full run of
``signoff run signoff/saentis_adb.toml -j 8 --record``, which took 51.5
minutes. Its last line was::

    SIGNOFF PASS saentis_adb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run wrote ``runs/signoff.csv``, against which later runs hold their main
figures. DRC finished last, 51 minutes into the run, after LVS (33 minutes),
gate simulation and the static drop (27 minutes) and the routing trace (22
minutes).

2 Figures
=========

The main figures of the run are given below.

=================================  ================
Figure                             Value
=================================  ================
Setup slack, ss_100C_1v60          +1.145 ns
Hold slack, ff_n40C_1v95           +0.081 ns
``core_clk`` mean latency          3.287 ns
Clock skew                         0.385 ns
Port registers from the mean       0.153 ns
Clock pin slew, typical            115 ps
Power, typical                     157.0 mW
Clock power                        44.4 mW
Macro power                        82.1 mW
Static drop, VDD and VSS           0.345 %, 0.348 %
Router violations, DRC markers     0, 0
Cell area (no taps or fill)        770,564 um2
Utilization                        51.4 %
Wire length                        5.34 m
=================================  ================

3 Before
========

The first full run (s1) read the layout of r14 and failed two checks. In
``electrical``, 8 pins at the top of the ``scan_en`` tree had 0.898 ns of
slew against 0.75 ns, and ``record`` found no ``runs/signoff.csv``. Both
stood in ``signoff/pending``. The upper buffers of the scan trees now drive
two buffers each (r15), repair at global routing aims 20 % under the slew
limit (r16), and this run recorded its figures, so both rows are gone from
the pending list. The figures of the two runs are compared below.

=================================  ============  ============
Figure                             s1 (r14)      r16
=================================  ============  ============
Setup slack                        +1.052 ns     +1.145 ns
Hold slack                         +0.101 ns     +0.081 ns
Clock skew                         0.443 ns      0.385 ns
Clock pin slew, typical            124 ps        115 ps
Static drop                        0.35 %        0.35 %
Slew checks over the limit         8 pins        0
=================================  ============  ============

4 Open points
=============

- The core clock's insertion delay, 3.370 ns at the latest sink by the
  clock insertion check, meets the 3.5 ns limit and misses the 3.2 ns budget.
- Global routing leaves one track over on one edge beside the port 0 pins
  of bank 5 after repair, where detailed routing ends clean.
- The early run (``signoff-early``) still finds 5.03 % of the rows over 15 um
  from a tap: the rows of the hard-blocked edge channels and mouths, which
  hold no cells. The row stands in ``signoff/pending``.
- Hold slack at the fast corner is 81 ps, with a hold margin of 0.15 ns in
  the flow.
- Density rules were not run (``[decks] density`` is not set).
