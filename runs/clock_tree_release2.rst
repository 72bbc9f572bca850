..
   ---------------------------------------------------------------------------
   clock_tree_release2.rst  Core clock tree of release 2.0, screening runs
   ---------------------------------------------------------------------------

==================================================
Core clock tree of release 2.0, screening runs
==================================================

1 Method
========

Each screening run built the core clock tree of release 2.0 on the same
placement of the folded RTL with the spare cells and the flow's constraints
of both modes, and was judged at the tree stage: ``make check_clock
CLOCK_STAGE=cts`` for insertion and skew (slow corner, placement estimate,
no derates) and ``make clock-power-screen`` for the clock network's power
with the workload activity of r20's sign-off run. The baseline is r20's
tree stage (release 1.1's tree on the same RTL). The screening bars of the
layout document (Saentis-ADB layout, section 3.5) are 3.193 ns, 0.394 ns
and 35.59 mW.

2 Screening runs
================

The runs are compared below at the tree stage. Each changed the tree script
against the run before it, unless the change column says otherwise.

====  ==========================================================  =========  ========  ========
Run   Change                                                      Insertion  Skew      Clock
                                                                                       power
====  ==========================================================  =========  ========  ========
r20   Release 1.1's tree: gates at the leaf level, ``clkbuf_16``  3.569 ns   0.473 ns  47.00 mW
      clusters and leaves, ``clkbuf_1`` trims
A     Gates at the cluster stage with up to ten leaves below,     3.653 ns   0.443 ns  34.78 mW
      leaves sized by their flops, early clusters taken down a
      size before trimming
B     A repeater half way along top-level wires over 1,000 um,    3.687 ns   0.406 ns  45.58 mW
      gate copies with up to four leaves of ``clkbuf_8`` or more
C     No repeaters; taps over 1,000 um from the middle fed by a   3.357 ns   0.422 ns  41.72 mW
      top-level buffer each, with no second level
D     Far taps in pairs within 300 um; ``clkbuf_8`` leaves up to  3.335 ns   0.392 ns  37.56 mW
      20 flops; gate copies with up to five leaves of any size
E     Enables timed before any gate moves; taps of up to eight    3.259 ns   0.414 ns  35.00 mW
      loads; far taps up to three within 400 um
F     E with far taps from 800 um, copies of four leaves and a    3.223 ns   0.334 ns  35.34 mW
      0.22 ns trim step (a copy of the flow in a clone)
H     Far second-level buffers half way to their taps, leaves     3.434 ns   0.395 ns  39.35 mW
      over 12 flops on ``clkbuf_16``, ``clkbuf_2`` trims,
      raising threshold 1.65 ns
I     E's far taps in pairs within 150 um, leaves of at most 12   3.410 ns   0.359 ns  40.44 mW
      flops, ``clkbuf_2`` trims ahead of gate copies
J     E's structure with far pairs within 150 um, leaves of up    3.388 ns   0.365 ns  36.00 mW
      to 20 flops taken up a size where their pins pass 0.22 ns
      of slew, ``clkbuf_1`` trims, raising threshold 1.65 ns
====  ==========================================================  =========  ========  ========

Run A put the gated branches last: a ``sdlclkp_4`` copy driving ten leaves
took 0.83 ns and its ``clkbuf_4`` leaves another 0.6 ns. Run B's repeaters
made the far branches later, because a ``clkbuf_16`` stage costs about
0.24 ns of its own at the slow corner and the long wire's load is the same
split or not. Feeding the far taps straight from the top level (run C)
took 0.3 ns off the latest sinks, which on r20 sat behind second-level
buffers that took the long wire's slew. Runs D to F traded that gain
against power. Run H put the second level back half way, which made the far
taps late again.

3 Routed candidates and the review
==================================

Runs E and F were routed to see what the tree stage misses. On the flow's
extraction, run E's latest sink came at 3.202 ns and its earliest at
2.662 ns (0.540 ns of skew), and run F's at 3.213 and 2.716 ns (0.497 ns).
The far taps' branches, which the placement estimate of their long wires
had put among the latest, came out as the earliest, 0.25 to 0.5 ns earlier
than estimated. A sign-off run of slack and electrical limits on run E
failed on slew: a far top-level wire to two taps 450 um apart reached
0.864 ns at ``ctree_tap_15_4/A`` against the 0.75 ns limit, and one signal
net reached 1.398 ns.

Balancing once more on the global routes was tried on run E's tree, in
incremental routing after global routing. It did not converge: each pass
moved the latest sink later (3.618, 3.671 and 3.783 ns on the global
routes' estimate), since the trims added at one pass came out slower than
the step, and it was dropped.

The review of run E (Saentis-ADB design review, section 1.5) found leaf
clock pins over the typical corner's slew limit (T1), a raising threshold
too low for the enables' loss once the tree is built (T3) and an enable
report that missed copies on split enable nets (T4). Run J takes all
three fixes, keeps far taps in pairs within 150 um to hold the wire slew,
and is the tree of the release layout.

4 Routed balancing
==================

Run J's tree was routed as it stood in the first record run of release 2.0
(r21, from d9bded0). Sign-off put the clock network at 36.046 mW and the
block at 149.11 mW, over both power goals, and the core's sinks at 2.889 to
3.420 ns (0.531 ns of skew) at the slow corner with its extraction. The run
was stopped in its fault runs, once these figures were read; its structure
check had also failed on allow entries for the spare cells that matched no
finding, which were then taken out.

Sink by sink against the tree stage, sign-off's extraction was 0.001 ns
later on average but from 0.277 ns earlier to 0.115 ns later on single
leaves. The clock network's largest terms were the top level's long wires
(7.56 mW), the ``clkbuf_8`` leaves (6.47 mW), the taps (4.89 mW) and the
1,490 trim buffers (3.43 mW, in 826 chains of one to four). Of the 57
leaves whose sinks came after 3.35 ns, 52 lay behind a trim, and the
latest leaf without one came at 3.400 ns. A trim at the slow corner adds
about 0.2 ns. Replacing trim chains by the kit's delay cells was rejected
on their Liberty: ``clkdlybuf4s15_1`` to ``clkdlybuf4s50_1`` take 0.047 to
0.065 pJ a cycle inside at a light load, three to four times a
``clkbuf_1``.

The runs below each changed ``flow/clock_eco.tcl``, the stage after
detailed routing that the layout document describes (Saentis-ADB layout,
section 3.2), and judged the layout with sign-off. Insertion and skew are
the core's at the slow corner with sign-off's extraction, without derates.

====  =====================================================  =========  ======  =======  ========  ======  =========
Run   Stage after routing                                    Clock      Block   Latest   Skew      Hold    Verdict
                                                             power      power   sink
====  =====================================================  =========  ======  =======  ========  ======  =========
r21   none (run J's tree as routed)                          36.05 mW   149.11  3.420    0.531 ns  0.122   goals
r22   18 trims ahead of the earliest leaves (459b143)        36.08 mW   149.15  3.420    0.405 ns  0.122   goals
r23   396 trims of the tree stage taken out                  35.29 mW   148.35  3.400    0.395 ns  0.069   power and
                                                                                                           slack only
r24   569 trims out, 187 taps and clusters a size down, 18   33.80 mW   146.87  n/m      n/m       0.062   electrical
      trims in
r25   as r24, far taps kept at their size: 569 out, 141      34.02 mW   147.08  3.400    0.394 ns  0.063   record run
      down, 18 in (1beb0d7)
====  =====================================================  =========  ======  =======  ========  ======  =========

Block power is in mW, hold slack in ns at ``ff_n40C_1v95`` (function and
shift mode alike), and n/m was not measured. r22 was a full sign-off run
with the own checks: it failed the goals alone, and two own checks,
``insertion-budget`` (3.420 ns) and ``rc-correlation`` (2 of the fast
corner's 200 setup paths 5.08 % and 5.0 % apart, on SRAM read paths of
0.7 ns). r23 ran with a fault in the stage that left the 18 added trims
out, which its skew of 0.395 ns at the floor of 0.40 ns shows was not
needed once the removals had brought the latest sink in. r24 took 26 far
taps a size down: their pins moved, their 1 to 2 mm input wires were routed
again with antenna repair on them, and one tap input came to 0.767 ns of
slew at the slow corner, over the 0.75 ns limit (``ctree_tap_4_10/A``). r25
keeps every cell whose input slew is over 0.50 ns at its size.

The latest sinks of r25, registers of glare box 8, lie on a gated branch
with no trim (``ctree_gate_55_copy_1`` under tap ``ctree_tap_10_6`` and a
second-level buffer), so taking trims out cannot bring them earlier.
The insertion budget of 3.2 ns stays missed (signoff/pending,
``insertion-budget``).
