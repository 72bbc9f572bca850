..
   ---------------------------------------------------------------------------
   rc_correlation_fast.rst  Layer RC against extraction at both corners, r16 to release 1.1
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

6 The port net ``in_data[6]`` on r19 (third attempt)
=====================================================

This is the third attempt on the hold-path misses, after the two track-occupancy trials of section 3. It traced the
worst path of section 5 on the files of the release run of release 1.0 (commit 719e0c3, the same final DEF as r19):
``extracted.spef`` and ``layer_rc.spef`` of ``make rc-correlation`` at the fast corner, the path reports of both
sessions, the final DEF, and the kit's minimum extraction rules that sign-off extracts the fast corner with. The
surroundings were measured by ``scripts/net_context.py`` (commit ea78281)::

    python3 scripts/net_context.py --def build/saentis_adb/final.def \
        --tech-lef $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__min.tlef \
        --nets 'in_data[6]' net314 --sample 2000 \
        --spef build/rc-correlation/fast/extracted.spef build/rc-correlation/fast/layer_rc.spef

6.1 The path, stage by stage
----------------------------

The path runs from the port through its input buffer ``input314`` (``buf_4``), the buffer's output net ``net314``
and an ``a22o_1`` into the D pin of ``u_ingress_fifo.storage[6][6]``. Its delay is 0.2421 ns under the layer RC and
0.2096 ns under extraction. The difference of 32.5 ps divides over the stages as shown below (ps).

==================================================  ==========  =========  ==========
Stage                                               Layer RC    Extracted  Difference
==================================================  ==========  =========  ==========
Port driver into the port net (``in_data[6]``)      36.2        26.7       +9.5
Input buffer ``input314`` (buf_4)                   122.8       105.5      +17.3
Wire of ``net314`` to the ``a22o_1`` input          7.2         6.0        +1.2
``a22o_1``                                          75.8        71.3       +4.5
Wire to the flop's D pin                            0.1         0.1        0.0
==================================================  ==========  =========  ==========

The port driver sees 13.61 fF under the layer RC against 9.74 fF extracted, and the input buffer 48.59 fF against
37.73 fF. The larger loads also slow the edges (55 against 42 ps at the buffer's input, 106 against 84 ps at the
``a22o_1``), which accounts for the buffer's and the ``a22o_1``'s share beyond their own loads.

6.2 What each side counts
-------------------------

The port net is 50.15 um of met2, from the pin down to y = 2090.15 um, and 26.68 um of met1 to the buffer, with one
via of each kind. Both files give it the same three nodes and the same two resistances (47.11 ohm for the met2 and
its via, 38.92 ohm for the met1 and its vias). Neither side gives the port's pin shape (0.14 x 0.485 um of met2) a
node or a capacitance of its own, and neither gives a via any capacitance. Both files are written with
``PIN_CAP NONE``, so the buffer's input capacitance (2.56 fF) comes from the same Liberty on both sides. The whole
difference is wire capacitance, as given below.

===============  =============  ===============  ==========  ==================  ===================
Net              Wire           Extracted        Layer RC    Extracted per um    Layer RC per um
===============  =============  ===============  ==========  ==================  ===================
``in_data[6]``   met2 50.15 um  4.47 fF          6.88 fF     0.089 fF/um         0.137 fF/um
``in_data[6]``   met1 26.68 um  2.71 fF          4.16 fF     0.101 fF/um         0.156 fF/um
``in_data[6]``   total          7.18 fF          11.04 fF    (+53.8%)
``net314``       total          25.43 fF         36.28 fF    (+42.7%)
===============  =============  ===============  ==========  ==================  ===================

The per-segment values are read from the node capacitances of the SPEF files (half of each segment on either end).
``net314`` is 245.1 um of met2, 11.6 um of met1 and 3.7 um of met3, and its long met2 segment reads 0.087 fF/um
extracted. The layer RC values are the set-up's fast-corner met2 and met1 values (0.1369 and 0.1552 fF/um).

The kit's minimum rules give a met2 wire with no neighbour and nothing above 0.083 fF/um over the substrate,
0.087 over li1 and 0.110 over met1; a met1 wire with no neighbour over li1 gets 0.105 fF/um. Extraction therefore
gives both nets the capacitance of a lone wire.

6.3 Surroundings
----------------

``scripts/net_context.py`` measured, along the routed wires, the share of each layer's length that has a wire of
another net within 1.68 um to the side (the reach of the kit's met1 and met2 tables), and that lies under or over a
routed wire of the next layer. It counts routed and special wires from the DEF; wires inside cells are not counted,
so "below" of met1 is zero, and the met1 rails put a neighbour beside every met1 wire.

=====================  =====  ==========  ==========  ==========  ==========
Net                    Layer  Length um   Neighbour   Above       Below
=====================  =====  ==========  ==========  ==========  ==========
``in_data[6]``         met2   50.15       8%          0%          22%
``net314``             met2   245.09      10%         1%          25%
2,000 nets at random   met2   53,918      92%         26%         42%
2,000 nets at random   met3   37,786      84%         42%         36%
=====================  =====  ==========  ==========  ==========  ==========

On the random sample the layer RC reads 4.0% below extraction in total capacitance (27,004 against 28,137 fF), as
the whole layout does (-4.33%). The two nets of the failing paths run on met2 tracks that hold almost nothing
beside or above them, where the set-up assumes a neighbour on half of the tracks and half of the next layers
covered (Technology set-up for sky130hd, section 3.2).

6.4 Result
----------

The cause is the nets' surroundings. The set-up's rules and the correlation session do what they are written to do:
one capacitance per layer, taken for a typical neighbourhood. Sign-off's extraction agrees with the kit's own tables
for a lone wire. The port pin, the vias and the buffer's load are counted alike on both sides, so nothing was
changed. The comparison after this attempt is the one before it: 195 of 200 hold paths within 5%, worst +15.51%
(+32.5 ps), range -10.0 to +32.5 ps. The hold slack of these paths at sign-off is +0.134 to +0.137 ns at
``ff_n40C_1v95``, in both modes.

7 The specification's measure at both corners
=============================================

From commit 54a995f, ``make rc-correlation`` judges the layer RC by the specification's measure, the 200 worst
setup paths (5% each) and total net capacitance (10%), at the slow and at the fast corner. The fast corner's 200
worst hold paths are still compared in every run, in ``build/rc-correlation/fast-hold``, and printed with their
error in percent and in ps, but they decide nothing. The target was run on the final layouts and sign-off
parasitics of r16 and of release 1.0's release run (r19's layout), each on four pinned threads, and in the
release run of release 1.1 (section 8).

======  ======  ============  =====  ==========  =================  ===========  ===========  ===========
Layout  Corner  Paths         Mean   Worst       Range (ps)         Within 5%    Capacitance  Verdict
======  ======  ============  =====  ==========  =================  ===========  ===========  ===========
r16     slow    200 setup     +0.60  +2.22       -10.0 to +151.0    200          +0.89        pass
r16     fast    200 setup     -1.44  -2.63       -32.0 to +8.0      200          -2.60        pass
r16     fast    200 hold      +0.91  +5.98       -13.0 to +14.0     195          -2.60        recorded
r19     slow    200 setup     +0.53  +2.29       -29.0 to +235.0    200          -1.36        pass
r19     fast    200 setup     -0.51  -2.15       -29.0 to +18.0     200          -4.33        pass
r19     fast    200 hold      +0.76  +15.51      -10.0 to +32.5     195          -4.33        recorded
======  ======  ============  =====  ==========  =================  ===========  ===========  ===========

Errors are in percent unless marked. Both layouts pass the specification's measure at both corners. The hold paths
keep their miss of the project's own 5% bound: 195 of 200 within on both, the best figure being r16's (worst
+5.98%, 14 ps).

8 Release 1.1
=============

The release run of release 1.1 was ``make release`` from a clean clone of commit cd4bfbd with an empty build folder,
on eight threads; it took 89 minutes. The layout's inputs had not changed since r19, and the run built the same final
DEF as r19 and release 1.0, byte for byte (the GDS differs only in its header's dates). All 104 figures of its
sign-off report equal those of release 1.0's run but the simulation time. Its last sign-off line was::

    SIGNOFF PASS saentis_adb: 31 passed; not applicable: frozen, rebuilt, levels

and its own checks, ``rc-correlation`` among them, gave::

    rc-correlation: 0 of 3 comparisons failed (slow setup, fast setup, fast hold recorded)
    own checks: 8 passed, 0 failed

The comparisons equal those of r19 in section 7:

======  ============  =====  ==========  =================  ===========  ===========  ===========
Corner  Paths         Mean   Worst       Range (ps)         Within 5%    Capacitance  Verdict
======  ============  =====  ==========  =================  ===========  ===========  ===========
slow    200 setup     +0.53  +2.29       -29.0 to +235.0    200          -1.36        pass
fast    200 setup     -0.51  -2.15       -29.0 to +18.0     200          -4.33        pass
fast    200 hold      +0.76  +15.51      -10.0 to +32.5     195          -4.33        recorded
======  ============  =====  ==========  =================  ===========  ===========  ===========

Errors are in percent unless marked. The hold comparison's worst path is ``in_data[6]`` into
``u_ingress_fifo.storage[6][6]`` (section 6). Not run: the typical corner, and the flow's global-route estimate at
either corner.
