..
   ---------------------------------------------------------------------------
   rc_correlation_fast.rst  Layer RC against extraction at both corners, r16
   ---------------------------------------------------------------------------

=====================================================
Layer RC against sign-off extraction at both corners
=====================================================

1 Run
=====

The set-up's layer RC was compared with the parasitics of the full sign-off
run of r16 (Full sign-off of the last layout, run r16), on the same routed
layout, by ``make rc-correlation THREADS=2 PIN_CPUS=13-14``. The target runs
``scripts/rc_correlation.py`` once for each corner. The slow corner compares
the 200 worst setup paths with the ``ss_100C_1v60`` cells and
``ss_100C_1v60.spef``, and the fast corner the 200 worst hold paths with the
``ff_n40C_1v95`` cells and ``ff_n40C_1v95.spef``. Both read the SRAM's
typical view and ``constraints/func.sdc``. The limits are 5% on every path
delay and 10% on total net capacitance.

The slow corner passes with the figures of the earlier record (Layer RC
against sign-off extraction, run s1, section Run r16). The fast corner misses
on five paths::

    fast corner, layer RC on the routed wires
      paths compared      200 hold paths
      delay error mean    +0.91 %
      delay error worst   +5.98 %  (u_pixel_pipe.u_coord_gen.g_slot[2].u_row_y.entry[221]$_DFF_P_/CLK to
                                    u_pixel_pipe.u_coord_gen.g_slot[2].u_row_y.entry[205]$_DFF_P_/D,
                                    0.248 ns against 0.234 ns)
      paths within 5 %    195 of 200
      nets                65873 against 65873 extracted (100.0 % of these in both)
      total capacitance   828.1363 pF against 850.2710 pF
      capacitance error   -2.60 %

    fail: 5 of 200 paths differ by more than 5 % in delay
    RC CORRELATION FAIL

The results of both corners are given below.

======  ============  =====  ==========  ===========  ==========  ===========  =======
Corner  Paths         Mean   Worst       Within 5%    Delays      Capacitance  Verdict
======  ============  =====  ==========  ===========  ==========  ===========  =======
slow    200 setup     +0.60  +2.22       200          3.62-10.36  +0.89        pass
fast    200 hold      +0.91  +5.98       195          0.19-0.36   -2.60        fail
======  ============  =====  ==========  ===========  ==========  ===========  =======

Errors are in percent and delays in ns.

2 Cause
=======

Four of the five paths that miss are single nets between flops of the row
registers in ``u_coord_gen``, and the fifth runs from ``in_data[23]`` into the
ingress FIFO. Their nets run on met1 to met3, and extraction gives them close
to the capacitance of a wire with no neighbour. The set-up gives each layer
the capacitance of a wire with a neighbour on half of its tracks
(``TRACK_OCCUPANCY``), so such a net reads high. On the worst one (63 um of
met3, 16 um of met1 and met2), the load of the launching flop is 17.2 fF
against 14.3 fF extracted, and a 125 um net of another failing path reads
22.2 fF against 17.6 fF. Long nets in dense regions read low for the same
reason (a 431 um met4 net, 111.4 fF against 131.0 fF). A setup path of 4 to 10 ns passes many nets, and their errors
average out. A hold path of 0.2 to 0.4 ns is mostly one net, and takes that
net's error whole.

Two more runs on the same layout separate the corner from the kind of path.
They used ``--check`` to take the other kind of path at each corner.

======  ============  =====  ==========  ===========  ==========  ===========  =======
Corner  Paths         Mean   Worst       Within 5%    Delays      Capacitance  Verdict
======  ============  =====  ==========  ===========  ==========  ===========  =======
fast    200 setup     -1.44  -2.63       200          0.68-1.44   -2.60        pass
slow    200 hold      +1.05  +9.96       192          0.59-1.64   +0.89        fail
======  ============  =====  ==========  ===========  ==========  ===========  =======

The fast corner's values hold on setup paths, and the slow corner's values,
which pass on setup paths, miss on hold paths by more than the fast ones do.
The miss therefore follows the length of the path, not a value of the fast
corner.

A least-squares fit of the extracted capacitance of every net against its
routed length per layer gives the mean capacitance per um that extraction
sees on this layout. It is compared below with the set-up (fF/um, the
set-up's own extraction fitted the same way).

======  ==========  ============  ==========  ============
Layer   Fast rules  Fast set-up   Slow rules  Slow set-up
======  ==========  ============  ==========  ============
met1    0.1641      0.1579        0.1985      0.2012
met2    0.1442      0.1385        0.1773      0.1792
met3    0.1711      0.1766        0.2115      0.2244
met4    0.1658      0.1504        0.1969      0.1903
======  ==========  ============  ==========  ============

The fast values lie 3% to 9% below extraction on met1, met2 and met4, where
the slow ones lie within 3%. Raising them would move the five failing paths
further out, because those paths already read high.

3 Trials
========

The fast corner's wire capacitance was derived again with a neighbour on
fewer tracks. The generator was run with ``TRACK_OCCUPANCY`` changed for the
minimum rules only, the layer RC session of ``scripts/rc_correlation.tcl`` was
run with its rules against the extracted paths of section 1, and the result
was judged with ``--judge``. The results are compared below.

==================  =====  ==========  ==========  ===========  ===========  =======
Track occupancy     Mean   Lowest      Highest     Within 5%    Capacitance  Verdict
==================  =====  ==========  ==========  ===========  ===========  =======
0.5 (the set-up)    +0.91  -3.62       +5.98       195          -2.60        fail
0.375               -0.16  -5.01       +4.69       199          -8.21        fail
0.25                -1.18  -6.13       +3.29       196          -13.82       fail
==================  =====  ==========  ==========  ===========  ===========  =======

The errors spread over about 9.5% at every value, so a lower capacitance
moves the miss from the sparse nets to the dense ones. Occupancy 0.375 comes
within 0.01% of the limit on its last path. That is below the 1 ps step of the
timer's path report (about 0.4% on these delays), and the value would be fitted
to this layout, which the set-up must not be, so it was not taken.

4 Result
========

The set-up was left unchanged. One value per layer, which is what the
router's estimate and the repair steps take, cannot hold every short hold
path within 5%. On the 200 hold paths the estimate lies between 13 ps below
and 14 ps above extraction at the fast corner, well inside the 0.15 ns hold
margin of repair, and sign-off's worst hold slack on r16 is +0.081 ns
(``shift`` mode, ``ff_n40C_1v95``).

``make rc-correlation`` fails on r16 because of the fast corner, and it will
fail on the next layout unless the hold paths are judged by another measure,
for example against an absolute bound taken from the hold margin. That choice
is open. Not run: the typical corner, and the flow's own global-route
estimate at the fast corner.

5 Layout r19
============

The record run of layout r19 (Clean sign-off and release of layout r19) ran ``make rc-correlation`` on its own
final layout and extraction, with the set-up unchanged. The results are given below.

======  ============  =====  ==========  ===========  ===========  =======
Corner  Paths         Mean   Worst       Within 5%    Capacitance  Verdict
======  ============  =====  ==========  ===========  ===========  =======
slow    200 setup     +0.53  +2.29       200          -1.36        pass
fast    200 hold      +0.76  +15.51      195          -4.33        fail
======  ============  =====  ==========  ===========  ===========  =======

Four of the five paths that miss run from the input port ``in_data[6]`` to ingress FIFO storage flops, with the
estimate 30 to 32 ps above extraction (0.242 ns against 0.210 ns on the worst). The fifth runs between two banks'
fetch data flops (+5.65%). The port's net was not looked into further, so the cause of its error is not known; it
may lie in how each side counts the pin's own shape. The fast corner's layer RC stays an open item of the set-up.
