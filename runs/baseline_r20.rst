..
   ---------------------------------------------------------------------------
   baseline_r20.rst  Baseline layout of the folded RTL, r20
   ---------------------------------------------------------------------------

=============================================
Baseline layout of the folded RTL, r20
=============================================

1 Run
=====

Layout run r20 laid out release 1.2's RTL, which now holds ECO 1 in rtl/,
with release 1.1's flow unchanged, and signed it off. It separates the
fold-in from the layout revision of release 2.0. It ran from a clean clone
of beb89b0 with an empty build folder on eight threads (``make signoff-base
THREADS=8``, which release 1.1's make files still held), and took 89
minutes: about 10 for the layout, the rest for sign-off and the own checks.

2 Verdict
=========

Sign-off failed on two groups, and one own check failed::

    FAIL  electrical   11 of 19 items passed, 1004 s
    FAIL  record       19 of 22 items passed, 0 s
    SIGNOFF FAIL saentis_adb (not signed off): 29 passed; failed: electrical, record; not applicable: frozen, rebuilt, levels
    insertion  core_clk   min  3.047  mean  3.258  max  3.576 ns  (limit 3.50)  latest g_bank[6].u_bank.host_read_data[24]$_DFFE_PP_/CLK
    own checks: 7 passed, 1 failed

- ``electrical``: 44 pins over the 0.75 ns slew limit at the slow corner
  (worst 1.88 ns at ``load_slew24759/A``) and one output over its load
  limit (``rebuffer20435/X``, 412 fF against 353 fF). The net behind both
  is a scan chain net, ``rebuffer20435`` to the scan input of
  ``u_pixel_pipe.u_output_stage.store[30]`` and on. Function mode holds
  ``scan_en`` low, so the flow times no scan input and its repair never
  sized these nets, while sign-off's shift mode does. The new flow
  constraints (Saentis-ADB layout, section 4) time them.
- ``record``: the rows of ``saentis_adb`` in ``runs/signoff.csv`` are
  release 1.1's, and the folded RTL moved three of them: host write stalls
  (310 against 317), excepted endpoints (5,374 against 5,366) and wire
  length (5.86 against 5.71 m). The record run of release 2.0 writes them
  again.
- ``clock-latency``: the core clock's latest sink came at 3.576 ns, over
  the 3.5 ns limit, with a skew of 0.529 ns. Release 1.1's tree on the new
  netlist put a far east branch behind a 1.9 mm top-level wire.

3 Figures
=========

The figures of r20 are compared below with release 1.2's (r19's layout
with ECO 1), from sign-off and from ``make clock-latency``.

==================================  ============  ============
Figure                              Release 1.2   r20
==================================  ============  ============
Setup slack, slow corner            +0.908 ns     +1.074 ns
Hold slack, fast corner             +0.076 ns     +0.124 ns
Block power (``power_mw``)          159.40 mW     159.52 mW
Clock network (``clock_power_mw``)  46.64 mW      46.41 mW
Core insertion, latest sink         3.457 ns      3.576 ns
Core skew                           0.386 ns      0.529 ns
Port registers from the mean        0.147 ns      0.102 ns
Cell area                           781,806 um2   789,437 um2
Wire length                         5.71 m        5.86 m
IR drop                             0.357 %       0.359 %
==================================  ============  ============

The stages held setup slacks of 0.901 ns at placement, 0.606 ns after the
tree and 0.582 ns at global routing, and hold at 0.150 ns from the tree
on. Global routing left four tracks of overflow after repair, and detailed
routing ended without violations.

4 Power breakdown
=================

``scripts/power_breakdown.py build/signoff/saentis_adb`` gave the clock
network's breakdown of the layout document (Saentis-ADB layout, section
3.6). The clusters, the gate copies and the leaves, all but 193 of them
``clkbuf_16``, take 29.9 of the 46.4 mW, and the 1,211 trim buffers another
3.1 mW. These are the terms that the new tree acts on first.

5 Tree-stage offsets
====================

The tree-stage figures of r20 against its sign-off figures give the
screening offsets of the layout document (Saentis-ADB layout, section 3.5).

============================  ===========  ==========  ==========
Figure                        Tree stage   Sign-off    Offset
============================  ===========  ==========  ==========
Clock network power           47.00 mW     46.41 mW    -0.59 mW
Core insertion, latest sink   3.569 ns     3.576 ns    +0.007 ns
Core skew                     0.473 ns     0.529 ns    +0.056 ns
============================  ===========  ==========  ==========

The tree stage's power was read by ``make clock-power-screen`` on r20's
``cts.def`` with the activity of r20's own sign-off run, and its insertion
and skew by ``make check_clock CLOCK_STAGE=cts``.
