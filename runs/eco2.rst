..
   ---------------------------------------------------------------------------
   eco2.rst  ECO 2 on the release 2.1 layout
   ---------------------------------------------------------------------------

==================================
ECO 2 on the release 2.1 layout
==================================

1 Cause and fix
===============

Release 2.1 crossed the core reset itself to the fabric side through ``u_sync_core_reset``. A core reset given while
``fabric_clk`` was stopped came and went unseen there: the core's write pointer synchronizer restarted at zero and then
read the fabric write pointer, so the core executed the words still in the ingress FIFO a second time, and once
``fabric_clk`` ran the fabric side sent the replayed answers with no request (design review, row H1).

ECO 2 crosses a core flag, ``core_settled``, in place of the reset. The core reset clears it, and it is set one core
edge after the core has seen the fabric side's acknowledgement, ``fabric_cleared``. That acknowledgement is loaded from
the fabric side's clear at the edge that zeroes the fabric pointers, delayed by one more ``fabric_clk`` edge, and
crosses through the two-stage ``u_sync_fabric_cleared``, so the core sees it no sooner than the zeroed pointers have
passed their three-stage synchronizers, since ``fabric_clk`` is the slower clock. The core side stays clear, and its
ready status low, until the flag is set. ``in_ready`` takes no word while either acknowledgement register is high,
so a later core reset that a stale acknowledgement lets through finds the fabric pointers still at zero (rows K1 and
K16). Every new flop resets
to 0, as the spares do. The RTL change is ``eco/rtl.patch`` (two files), the test change ``eco/tb.patch``; the
interface datasheet, sections 6 and 6.5, gives the outcome, and the design review, section 1.7, the cases worked
through it.

The ECO is metal-only. ``eco/eco2_spares.tcl`` reads the rebuilt r27 database, finds the nearest free spare of each
kind to the cells that it joins, takes the spares' inputs off their tie cells and reconnects the nets that change.
Each new flop joins a scan chain of its own clock just ahead of that chain's nearest flop, the core flops on different
chains, with its scan enable on the nearest net of the scan enable tree. ``eco/eco2_route.tcl`` routes the changed
nets alone on met1 to met3 in a session read from the DEF, with every other net held as special wiring and the metal
fill in place, and ``eco/def_splice.py`` puts their entries into r27's DEF. The flow's final report and GDS merge then
run on it as a flow variant of their own (``make eco-final``).

2 Spare cells
=============

The ten spare cells that ECO 2 uses are listed below, as ``eco/eco2_spares.tcl`` wrote them (``build/eco2/spares.tsv``).
Clusters 0 and 1 stand beside ``u_ingress_control`` and ``u_response_control``, cluster 43 is a grid cluster.

===================  ========  ====================  ==========  =====  ======================================================
Spare                Kind      Place (um)            Clock       Chain  Function
===================  ========  ====================  ==========  =====  ======================================================
``spare_0_flop_0``   sdfrtp_1  1083.07, 1826.48      core_clk    2      ``core_settled``, the core flag
``spare_0_flop_3``   sdfrtp_1  1106.53, 1826.48      fabric_clk  7      ``fabric_clearing``, the acknowledgement's first register
``spare_0_flop_2``   sdfrtp_1  1084.45, 1829.20      fabric_clk  7      ``fabric_cleared``, the acknowledgement
``spare_0_flop_1``   sdfrtp_1  1095.03, 1826.48      core_clk    1      ``u_sync_fabric_cleared`` stage 0
``spare_1_flop_0``   sdfrtp_1  1192.09, 1723.12      core_clk    0      ``u_sync_fabric_cleared`` stage 1
``spare_0_or2_0``    or2_1     1085.37, 1837.36      none        none   the flag's set term
``spare_43_and2_0``  and2_1    1066.05, 1655.12      none        none   ``fabric_seen``, the core side's clear held on the flag
``spare_0_nor2_1``   nor2_1    1082.15, 1840.08      none        none   neither acknowledgement register high
``spare_0_and2_1``   and2_1    1089.51, 1840.08      none        none   ``in_ready``'s next value held on the acknowledgement
``spare_1_buf_1``    buf_2     1190.48, 1734.00      none        none   the scan link of chain 0, 178 um
===================  ========  ====================  ==========  =====  ======================================================

The core chains become 1506, 1506, 1506, 1505, 1505, 1505 and 1504 flops, and chain 7 670. No chain ends on a
synchronizer's first stage. A spare flop's output drives a link over 100 um beyond the slew limit, so the one long link
is driven through a spare buffer.

3 Trial round
=============

The trial round ran the scripts of commit 79317c6 on the rebuilt r27 database on eight threads, and the sign-off
command then judged the layout with ``--only`` (frozen, goals, placement, routing, antenna, crossings, structure,
equiv; then parasitics, slack, electrical, clocks). Every check passed. The layout script's own lines::

    ECO 2: 10 spares used, 30 nets changed.
    ECO 2: 64401 nets held as special wiring, 30 nets to route.
    Total wire length = 4281 um.
    Found 0 net violations.

The nets whose connections the fix changes are counted below; each is routed again, and no other net is. This count,
30, is the goal ``nets_rerouted`` of the ECO's configuration.

========================================================  =====  =====================================================
Nets                                                      Count  Change
========================================================  =====  =====================================================
New: the flag, its set term, the acknowledgement's two    10     driven by the spares used
registers and two synchronizer stages, ``fabric_seen``,
the acknowledgement registers' NOR, ``in_ready``'s next
value, the scan link of chain 0
Tie nets of clusters 0, 1 and 43                          5      lose the used spares' inputs
Scan links ahead of the five new flops                    5      lose the chain's next flop, gain the new flop
Core reset tree (2) and fabric reset tree (2)             4      gain the new flops' resets; ``net16946`` also loses
                                                                 ``u_sync_core_reset.stage[0]/D``
Scan enable tree                                          2      gain the new flops' scan enables
``core_clear`` (``_27994_``)                              1      gains the acknowledgement's first register
``u_sync_fabric_reset.stage[1]``                          1      gives ``rebuffer8833/A`` to ``fabric_seen``, takes
                                                                 back the scan input of chain 1 (below)
``net19782``                                              1      loses that scan input
``in_ready``'s old next value (``_28557_``)               1      drives the new gate in place of the flop
========================================================  =====  =====================================================

The frozen check reported 0 cells added, removed, resized and moved, and 30 nets rerouted. A run of the frozen check
with every layer listed gave the changed layers below; via4 and met5 are unchanged, and the ECO's configuration keeps
them.

=====  ====  =======================================================================================================
Layer  Nets  Change
=====  ====  =======================================================================================================
li1,   26    L1M1 vias at cell pins alone. Every cell pin is on li1, so each new connection needs one, and a spare's
mcon         output had none before. No li1 wire is drawn.
met1   30    new wires and vias of the changed nets, old ones taken up
to
via2,
met3
via3,  4     old met4 branches taken up, no new wire: ``net16946`` to ``u_sync_core_reset.stage[0]/D``, ``net19782``
met4         to the scan input that moves, and the scan links ``net23306`` and ``net5721``
=====  ====  =======================================================================================================

The changed nets route on met1 to met3, but met4 and via3 change all the same, because four nets that the fix takes
a pin from reached that pin on met4. Two of them are forced: the flag must take ``u_sync_core_reset.stage[0]/D`` from
the core reset tree, and the scan input must leave the repeater tree that the new gate takes over. A try that passed
over scan links with met4 wires made the two links 239 and 279 um long, so the nearest links stand.

4 Record run
============

The record run, ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of 0fc19d1 with an empty build folder on
eight threads, ran from 03:01 to 03:56 on 2026-12-22. It rebuilt release 2.1's layout, ran ECO 2 and signed off
``saentis_adb_eco2``, and wrote the 20 rows ``saentis_adb_eco2`` of ``runs/signoff.csv``. Its lines::

    eco2: the base's final DEF equals r27's (sha256 b6bcd38d42e8e5052af12a19c7b6c5718432a565f0ce67cb4f99467b83905fc5)
    ECO 2: 10 spares used, 30 nets changed.
    PASS  frozen       8 of 8 items passed, 491 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       24 of 24 items passed, 296 s
    SIGNOFF PASS saentis_adb_eco2: 31 passed; not applicable: rebuilt, levels, record
    own checks of the specification's targets: 10 passed, 0 failed
    plan's budgets: 1 met, 1 missed

The goals gave 0 cells added, removed, resized and moved, and 30 nets rerouted. The faults include the patch taken out
of the copy (``eco2_patch_out``) and the acknowledgement term taken out (``eco2_acknowledge_out``), both caught by the
bench. The mutant check caught 29 of 30 and 20 of 20 control mutants. Its survivor is release 2.1's
``u_ingress_fifo.write_gray`` never reset, and the term ``!core_ready_seen`` of the response read clear, which
survived in release 2.1, was proved equivalent in this draw. The missed budget is the plan's insertion budget, which
ECO 2 does not touch (listed in ``signoff/pending``). The floorplan check on the ECO's final DEF gave::

    used spares 10, 5 flops and 5 gates, chains 1506 1506 1506 1505 1505 1505 1504 670 with them,
      1505 1505 1505 1505 1505 1505 1504 668 without
    free spares within 100 um of u_ingress_control: 1 flops (core_clk 0, fabric_clk 1), 25 gates
    free spares within 100 um of u_response_control: 4 flops (core_clk 2, fabric_clk 2), 26 gates
    FLOORPLAN CHECK PASSED

An earlier record run from a clean clone of 557f70d built the layout but not the patched copies or their synthesis,
so the bench, equivalence, power and fault groups could not run, and its layout match failed on the start DEF that an
ECO's report also names. Both were fixed in 0fc19d1, and its rows were not kept.

5 Before and after
==================

The figures of release 2.1's record run (layout r27) and of ECO 2's record run are given below.

======================================  ========================  ========================
Figure                                  Release 2.1               Release 2.2 (ECO 2)
======================================  ========================  ========================
Setup slack, func, ss_100C_1v60         +0.895 ns                 +0.895 ns
Setup slack, shift, ss_100C_1v60        +4.264 ns                 +4.264 ns
Hold slack, func, ff_n40C_1v95          +0.105 ns                 +0.104 ns
Hold slack, shift, ff_n40C_1v95         +0.105 ns                 +0.104 ns
Core insertion (sign-off's SPEF)        2.863 to 3.302 ns         2.863 to 3.302 ns
Core clock skew (sign-off's SPEF)       0.439 ns                  0.439 ns
Clock network power, typical            32.04 mW                  32.04 mW
Block power, typical                    145.06 mW                 144.91 mW
Static drop, worst rail                 0.309 %                   0.309 %
Layer RC, 200 setup paths, slow, fast   200 and 200 within 5 %    200 and 200 within 5 %
Scan chains                             1505 (6), 1504, 668       1506 (3), 1505 (3), 1504, 670
Cells added, removed, resized, moved    none                      0, 0, 0, 0
Nets rerouted                           none                      30
DRC, LVS, antennas, routing             clean                     clean
======================================  ========================  ========================

The block power falls by 0.15 mW with the same cells and clock, whose cause was not traced. The worst hold path is the
same scan path in both (``u_pixel_pipe.u_coord_gen.g_slot[0].u_row_x.entry[101]`` to
``u_register_file.write_data_q[19]``), 1.2 ps shorter in the ECO's layout.

6 What failed on the way
========================

- The first form of the fix had one acknowledgement register and a three-stage synchronizer, four core flops in all.
  Only three core chains pass near the unit clusters, and the fourth's nearest flop lay 620 um away, so the fix took
  two fabric registers and a two-stage synchronizer instead (three core flops).
- The spare gates, the tie nets and the scan enable tree are dont_touch, so the first connections stopped on ODB-0369
  and ODB-0373; the script lifts the flag around each connection and sets it again.
- The first trial's frozen check failed on li1 (20 nets), met4 and via3 (3 nets), the cause given in section 3, and
  the electrical check failed on the last synchronizer stage's output (0.954 ns against 0.75 ns), which drove a 178 um
  scan link; long links now take a spare buffer.
- The floorplan check (``make check_floorplan_eco``) found chain 1 broken: the scan path from the fabric reset
  synchronizer ran through the repeater tree that the new gate took over, so the chain passed through the gate. That
  scan input now takes the synchronizer's output again.
- The first trial took the metal fill out around the changed nets and put back what the new wires left clear. The
  frozen check counted the fill as one more rerouted net (28 for 27), and routing with the fill in place left no
  violation, so the fill stays.
- The review of the fix (design review, section 1.7) found that a stale acknowledgement let a second core reset
  through (row K1). The fix gained an ``in_ready`` term on ``fabric_cleared``, on two more spares. The review's
  second pass found the same fault through a one-cycle clear (row K16), since that term saw ``fabric_cleared`` one
  edge late, and the term now takes both acknowledgement registers, on a NOR in place of the inverter.

7 Release run
=============

The release run, ``make release`` from a clean clone of 8def85b (tag v2.2) with an empty build folder on eight
threads, started at 03:58 on 2026-12-22 and ended after 50 minutes. It rebuilt r27's final DEF, ran ECO 2 to a
final DEF equal byte for byte to the record run's, and compared the figures with the 20 rows ``saentis_adb_eco2`` of
``runs/signoff.csv``. Its lines::

    eco2: the base's final DEF equals r27's (sha256 b6bcd38d42e8e5052af12a19c7b6c5718432a565f0ce67cb4f99467b83905fc5)
    PASS  frozen       8 of 8 items passed, 504 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       24 of 24 items passed, 340 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS saentis_adb_eco2: 32 passed; not applicable: rebuilt, levels
    own checks of the specification's targets: 10 passed, 0 failed
    plan's budgets: 1 met, 1 missed

Every figure of section 5's release 2.2 column came out the same, and the mutant check again caught 29 of 30 and
20 of 20. The bench of this run holds cases K16a to K16p, which the record run's did not; its figures are unchanged.
The picture ``doc/images/saentis_adb_eco2.png`` was drawn by ``make picture`` from the record run's final DEF, which
equals this run's.

