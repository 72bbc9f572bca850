..
   ---------------------------------------------------------------------------
   eco1.rst  ECO 1 on the release 1.1 layout
   ---------------------------------------------------------------------------

==================================
ECO 1 on the release 1.1 layout
==================================

1 Cause and fix
===============

Release 1.1 crossed the fabric reset to the core through a two-stage synchronizer, and the fabric side waited after
its reset until it had seen the core's ready status fall and rise again. In test mode the reset reaches the fabric
flops directly, so it can be given with ``fabric_clk`` stopped. The core then dropped and raised its ready status while
the fabric side could not see it, and ``in_ready`` stayed low until a second fabric reset with the clock running. With
``core_clk`` stopped too, the core never saw the reset at all and kept its FIFO pointers.

ECO 1 crosses the fabric side's handshake flag in place of the reset. The flag, ``settled``, is the complement of
release 1.1's ``waiting`` register: the fabric reset clears it, and it is set once the core's ready status has been
seen low. The core keeps its FIFO sides flushed and its ready status low while it sees ``settled`` low, so it sees a
reset given while either clock was stopped as soon as its clock runs, and the fall of its ready status lasts until the
fabric side has seen it. The response FIFO's read side stays flushed until the core is seen ready again, which covers
response words that a stopped core still held. The patch to the frozen RTL is ``eco/rtl.patch``, 120 lines in two
files. The interface datasheet, sections 6 and 6.4, gives the outcome, and the design review, section 1.4, the cases
worked through it.

2 Flow
======

``make signoff`` rebuilds the release 1.1 layout from the frozen RTL and scripts and checks that its final DEF equals
that of run r19 (``eco-base-check``). It then applies the patches to copies under ``build/eco1``, synthesizes the
patched RTL, and runs the ECO on the routed database:

1. ``eco/eco_patch.py`` compares the next-state function of every register and clock gate input in the routed netlist
   and in the new synthesis, by signatures over 3,072 random patterns at three densities, with registers, macro outputs
   and ports as cut points. A changed input gets the new synthesis's cone, except where a net of the routed netlist
   carries the same signature, which is reused. Routed gates that lose every load are removed.
2. ``eco/eco1_layout.tcl`` removes the filler cells and the metal fill on met1 to met4, applies the patch, places the
   new cells at the mean of their placed neighbours and legalizes them with every start cell locked, repairs slew and
   capacitance on the touched nets alone (every other net and start cell is dont_touch meanwhile), routes the touched
   nets incrementally, checks antennas on the detailed wires, and puts filler cells and met1 to met4 fill back.
3. The flow's final report and GDS merge run on the result as a flow variant of their own.

The replaced register keeps its place, its clock leaf (``clknet_leaf_16_fabric_clk``) and its place on scan chain 7,
so the new flop is a scan flop on its chain and a sink of the designed fabric clock tree. The layout holds no spare
cells, so the ECO is all-layer, and no metal-only change was possible.

3 Trial round
=============

The trial round ran the script as committed in e754368 on the rebuilt release 1.1 database, on eight threads,
and the sign-off command then judged its layout with ``--only`` (frozen, slack, electrical, clocks, placement,
routing, antenna; then equiv, rtl, structure and crossings). The patch script found 48 changed inputs on 47
registers: the D inputs of ``in_ready``, of the first stage of ``u_sync_fabric_reset``, and of the response FIFO's
read pointers, ``out_valid`` and its 33 output bits, whose load enable now includes the longer read clear, and the
replaced register. It reused 93 nets of the routed netlist, added 63 gates and removed 123 gates and the replaced
register. The layout script's own lines::

    eco: 632211 metal fill shapes removed from met1 to met4
    eco: 1 registers replaced, 63 gates added, 48 pins reconnected, 123 gates removed
    eco: 108 cells new after repair
    eco: 219 nets to route again
    eco: antenna round 1, 0 nets in violation

The first attempt had no repair of the touched nets. Sign-off's electrical check then failed on 79 pins over the
0.75 ns slew limit and 24 over the capacitance limit at ``ss_100C_1v60`` (worst ``eco1_cell36/B2``, 5.56 ns, and
``_29355_/Y``, 190.5 fF): reused nets of the start layout drove new gates placed at the mean of their neighbours, far
from the old load. ``repair_design`` on the touched nets alone, with every other net and start cell dont_touch,
inserted 44 buffers and sized 4 new gates, and the check passed 19 of 19 items. An earlier version repaired antennas on
the global route before detailed routing; the estimate then covered every net of the block and changed 1,192 of them,
so the script repairs antennas on the detailed wires alone.

The frozen check reported the figures below. The goals of the ECO's configuration are these figures, since the
sign-off run repeats the same script on the same database with the same thread count.

==================  =====  ==================================================================================
Figure              Trial  Made of
==================  =====  ==================================================================================
``cells_added``     108    63 gates of the changed cones, the replacing register, 44 repair buffers (the 7
                           antenna diodes that the router added are not counted)
``cells_removed``   124    123 gates that the changed cones no longer use, the replaced register
``cells_resized``   0      no start cell was sized
``cells_moved``     0      no start cell moved
``nets_rerouted``   398    219 nets whose wires the script took up, 179 neighbours that the router moved
==================  =====  ==================================================================================

The except list of the ``[frozen]`` table names what placement and the clock tree reported: the 123 removed gates and
the replaced register, and the register and its replacement as clock tree sinks. The first crossing entry still named
the fabric reset synchronizer's output, which no longer crosses, and the crossings check failed on it until the entry
named ``u_ingress_control.settled`` in its place. Timing matched release 1.1: setup +0.908 ns at ``ss_100C_1v60``,
hold +0.076 ns (shift mode, ``ff_n40C_1v95``), and equiv (6 of 6) and rtl (7 of 7) passed on the ECO's netlist.

4 Record run
============

The record run, ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of e754368 with an empty build folder on
eight threads, rebuilt the release 1.1 layout, ran ECO 1 and signed off ``saentis_adb_eco1`` in 108 minutes (layout
and ECO 6 minutes, sign-off 86, own checks 16 with the hand-off views). Its lines::

    eco: the base's final DEF equals r19's (sha256 8e54e5d076fd6beda2676127ecf2889bbe088e7b9ee880ab40bffaf284909402)
    SIGNOFF PASS saentis_adb_eco1: 31 passed; not applicable: rebuilt, levels, record
    own checks: 8 passed, 0 failed

It wrote the 20 rows ``saentis_adb_eco1`` of ``runs/signoff.csv``. The ECO's final DEF equals the trial round's byte
for byte, and the frozen check (9 of 9 items, with the exceptions), the goals (7 of 7) and the faults (21 of 21, the
patch taken out of the copy among them) passed. The mutant check caught 27 of 30 and 20 of 20 control mutants. Of its
three survivors, the unreset ``u_ingress_fifo.write_gray`` is release 1.1's known one. Bit 4 of glare box 8's rise
stuck at 1 survived because no run gave box 8 a visible soft edge in Verilator, and the ``nominal`` test now does
(commit after e754368). The term ``!core_ready_seen`` of the response read clear matters only when two synchronizers
resolve one edge apart, which no port-level stimulus shows in zero-delay simulation. ``make eco-skew`` injects that
skew in a copy of the bench and fails without the term; it reaches inside the design, so the sign-off bench cannot
hold it, and the mutant survives in sign-off. The record run also used a first version of the bench patch whose
Verilator build was slow (bench check 713 s); the bench patch was reworked after it, which changes no recorded figure.

5 Before and after
==================

The figures of release 1.1's release run and of release 1.2's record run are given below.

=================================  =====================  =====================
Figure                             Release 1.1            Release 1.2 record
=================================  =====================  =====================
Cells synthesized (sign-off)       36,784                 37,159
Cell area (no taps or fill)        781,851 um2            781,806 um2
Setup slack, ss_100C_1v60          +0.908 ns              +0.908 ns
Hold slack, ff_n40C_1v95           +0.076 ns (shift)      +0.076 ns (shift)
Function-mode hold, ff_n40C_1v95   +0.116 ns              +0.116 ns
Core insertion (sign-off's SPEF)   3.070 to 3.457 ns      3.070 to 3.457 ns
Core clock skew (sign-off)         0.386 ns               0.386 ns
Fabric insertion, ss_100C_1v60     1.332 to 1.409 ns      1.332 to 1.409 ns
Power, typical                     159.1 mW               159.4 mW
Static drop, worst rail            0.356 %                0.357 %
Wire length                        5,713,470 um           5,722,674 um
DRC, LVS, antennas, routing        clean                  clean
Hand-off models against timing     within 4.1 ps          within 4.1 ps
=================================  =====================  =====================

6 What failed or went unchecked
===============================

The first ECO round had no repair of the touched nets and failed the electrical check, and a version that repaired
antennas on the global route changed nets the ECO never touched (section 3). The crossings entry failed once on the
synchronizer output that no longer crosses. The release run of release 1.2 is section 7, and the run record Releases carries its row.
The ECO's patch script judges changed cones by random signatures, which cannot prove equality; sign-off's equiv and
rtl checks prove the result on the final netlist, and both passed.

7 Release run
=============

The release run, ``make release`` from a clean clone of 6f76a41 with an empty build folder on eight threads, started
at 11:39 on 2026-12-21 and ended after 87 minutes (layout and ECO 7 minutes, sign-off 64, own checks 16 with the
hand-off views). Its lines::

    eco: the base's final DEF equals r19's (sha256 8e54e5d076fd6beda2676127ecf2889bbe088e7b9ee880ab40bffaf284909402)
    PASS  frozen       9 of 9 items passed, 755 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       21 of 21 items passed, 256 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS saentis_adb_eco1: 32 passed; not applicable: rebuilt, levels
    own checks: 8 passed, 0 failed

The record check compared the run's figures with the 20 rows ``saentis_adb_eco1`` of ``runs/signoff.csv`` that the
record run wrote. Every figure of section 5's record column came out the same: setup +0.908 ns, hold +0.076 ns (shift
mode, ff_n40C_1v95), function-mode hold at ff_n40C_1v95 +0.116 ns, 37,159 cells, cell area 781,806 um2, power
159.4 mW, static drop 0.357 % (6.4 mV), wire length 5,722,674 um, DRC, LVS, antennas and routing clean, core
insertion 2.933 to 3.358 ns (3.070 to 3.457 ns with sign-off's extraction), skew 0.425 ns (0.386 ns), port
registers 0.147 ns, hand-off models within 4.1 ps, layer RC within 5 % on 200 of 200 setup paths at both corners
(worst +2.29 % and -2.15 %). The frozen figures were 108 cells added, 124 removed, none resized or moved, and 398
nets rerouted. The one figure that differs is the mutant check: 28 of 30 caught (27 in the record run), 20 of 20
control mutants. Bit 4 of glare box 8's rise is now caught by ``test=nominal``; the survivors are
``u_ingress_fifo.write_gray`` never reset and the term ``!core_ready_seen`` of the response read clear (section 4).
``make picture`` on the run's final DEF drew the committed picture byte for byte. The tag v1.2 is on 6f76a41.
