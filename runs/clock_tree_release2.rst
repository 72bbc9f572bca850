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
r20   Release 1.1's tree: gates at the leaf level, ``clkbuf_16``   3.569 ns   0.473 ns  47.00 mW
      clusters and leaves, ``clkbuf_1`` trims
A     Gates at the cluster stage with up to ten leaves below,      3.653 ns   0.443 ns  34.78 mW
      leaves sized by their flops, early clusters taken down a
      size before trimming
B     A repeater half way along top-level wires over 1,000 um,     3.687 ns   0.406 ns  45.58 mW
      gate copies with up to four leaves of ``clkbuf_8`` or more
C     No repeaters; taps over 1,000 um from the middle fed by a    3.357 ns   0.422 ns  41.72 mW
      top-level buffer each, with no second level
D     Far taps in pairs within 300 um; ``clkbuf_8`` leaves up to   3.335 ns   0.392 ns  37.56 mW
      20 flops; gate copies with up to five leaves of any size
E     Enables timed before any gate moves; taps of up to eight     3.259 ns   0.414 ns  35.00 mW
      loads; far taps up to three within 400 um
F     E with far taps from 800 um, copies of four leaves and a     3.223 ns   0.334 ns  35.34 mW
      0.22 ns trim step (a copy of the flow in a clone)
H     Far second-level buffers half way to their taps, leaves      3.434 ns   0.395 ns  39.35 mW
      over 12 flops on ``clkbuf_16``, ``clkbuf_2`` trims,
      raising threshold 1.65 ns
I     E's far taps in pairs within 150 um, leaves of at most 12    3.410 ns   0.359 ns  40.44 mW
      flops, ``clkbuf_2`` trims ahead of gate copies
J     E's structure with far pairs within 150 um, leaves of up to  3.388 ns   0.365 ns  36.00 mW
      20 flops taken up a size where their pins pass 0.22 ns of
      slew, ``clkbuf_1`` trims, raising threshold 1.65 ns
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
