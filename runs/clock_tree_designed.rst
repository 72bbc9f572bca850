..
   ---------------------------------------------------------------------------
   clock_tree_designed.rst  Designed core clock tree, runs r09 to r16
   ---------------------------------------------------------------------------

==========================================
Designed core clock tree, runs r09 to r16
==========================================

1 Design steps
==============

The designed tree of the layout datasheet (Saentis-ADB layout, section 3)
was reached in steps, each built on the r07 placement and measured at the
slow corner on the placement estimate without derates. The steps are
compared below.

==  =========================================================  =====================
No  Tree                                                       Earliest to latest
==  =========================================================  =====================
1   64 taps, gates as clusters with leaf buffers below         2.31 to 5.16 ns
2   Gates moved to their leaves and sized up                   2.49 to 6.78 ns
3   Gates copied at the leaf level                             2.73 to 4.39 ns
4   Taps split where their loads lie over 300 um apart         2.71 to 3.85 ns
5   Fewer, nearer children for each buffer of the upper        2.66 to 3.59 ns
    levels
6   Hub stage at the middle, so that the root drives the       2.55 to 3.49 ns
    trunk and a few inputs
7   16 tap groups, trimmed at the clusters                     3.00 to 3.44 ns
8   Smaller leaves for the typical slew limit, trimming in     3.05 to 3.48 ns
    passes
==  =========================================================  =====================

In step 1 a gate with 33 flops spread across the register file drove 17
leaf buffers and took 1.6 ns, so the gated branches came 2 to 3 ns late.
Copying the gates removed that, and the latest sinks were then the port
bands in the gaps, whose branches carry the longest wires from the middle.
Limiting each buffer to few children near each other, and moving the root's
load onto hubs, brought the latest sinks down by 0.9 ns. Trimming at the
leaves took 4,840 buffers, at the clusters about 1,100.

2 Runs
======

2.1 r09
-------

The tree of step 8 with the flow's repair and routing passed the clock
insertion check::

    insertion  core_clk   min  2.878  mean  3.138  max  3.327 ns  (limit 3.50)  latest u_pixel_pipe.u_coord_gen.g_slot[1].u_row_x.entry[9]$_DFF_P_/CLK
    skew       core_clk    0.449 ns  (limit 0.60)  earliest g_bank[4].u_bank.host_read_data[27]$_DFFE_PP_/CLK
    CLOCK INSERTION CHECK PASSED

Sign-off then failed in four places:

- ``clocks``: 19 of 11,514 clock pins had a slew of 155 ps at the typical
  corner, over 150 ps, behind gate copies with ten flops.
- ``electrical``: 2,259 pins over the 0.75 ns slew limit, the scan enables
  of flops. The copies had taken the test enable of their gate, a net of the
  scan enable tree, which is kept from repair, and carried its loads across
  the die.
- ``electrical``: five scan outputs had no buffer after the ``test_mode``
  gate that the scan stitching had put ahead of them.
- ``structure`` and ``crossings`` could not read the netlist, because the
  scan stitching and the tree named a buffer and its output net alike.

2.2 r10
-------

Gate copies went down to eight flops within 50 um, each copy took its test
enable from the nearest leaf net of the scan enable tree, each scan output
got a buffer kept from removal, and nets were named apart from their
drivers. Sign-off now found 4,568 scan enable pins over the slew limit, and
the single buffer on ``test_mode``, which reaches the scan output gates at
the ends of all chains, drove a net of 2.1 ns slew.

2.3 r11 and r12
---------------

The copies' test enables got a buffer tree of their own from the
``scan_en`` port, with leaf buffers of at most 16 copies within 200 um, and
the scan stitching's port trees split their leaf groups where loads lie over
300 um apart. Sign-off still found 889 scan enable pins over the limit. The
scan stitching builds its trees on the first global placement, and the final
placement had moved their loads, so that a leaf buffer drove flops of a port
band a gap away with 1.8 ns of slew. Nothing repairs these nets, since they
are constant in function mode.

2.4 r13 to r16
--------------

The ``scan_en`` and ``test_mode`` trees are now built again before the clock
tree, from the legalized places of their loads (r13), and each scan output
buffer is a ``buf_16`` (r14). Above the leaves, four buffers under each upper
buffer left the top net of ``scan_en`` across the die at 0.9 ns on 8 pins
(r14), so each upper buffer now takes two (r15). One repaired signal net then
came out at 0.773 ns against 0.75 ns, and repair at global routing now aims
20 % under the slew and load limits (r16). Sign-off's timing groups then
passed::

    PASS  electrical   19 of 19 items passed, 332 s
    PASS  slack        45 of 45 items passed, 332 s
    PASS  clocks       16 of 16 items passed, 454 s
    figures: period_ns=12.5 setup_slack_ns=1.1445 hold_slack_ns=0.081378

3 Figures
=========

The tree's figures through the runs are given below, from the clock
insertion check on the final layout (extracted at the slow corner, no
derates) and from sign-off at the slow corner (mean latency and skew) and
the typical corner (clock slew).

=====  ===============  ========  =========  ==========  ========  ==========
Run    Insertion        Skew      Port regs  Sign-off    Sign-off  Clock slew
                                             latency     skew      (typical)
=====  ===============  ========  =========  ==========  ========  ==========
r08    3.667-4.405 ns   0.738 ns  0.201 ns
r09    2.878-3.327 ns   0.449 ns  0.169 ns   3.255 ns    0.419 ns  155 ps
r10    2.921-3.393 ns   0.472 ns  0.066 ns
r11    2.710-3.203 ns   0.493 ns  0.168 ns
r13    2.895-3.366 ns   0.472 ns  0.084 ns
r14    2.920-3.368 ns   0.449 ns  0.131 ns   3.279 ns    0.443 ns  124 ps
r16    2.953-3.370 ns   0.417 ns  0.123 ns   3.287 ns    0.385 ns  115 ps
=====  ===============  ========  =========  ==========  ========  ==========

The last tree meets the limits of 3.5 ns and 0.6 ns and the skew budget of
0.45 ns, and misses the insertion budget of 3.2 ns by 0.17 ns. Before
trimming, the branches to the port bands in the gaps, which carry the
longest wires from the middle of the die, are the latest, and every other
cluster is trimmed up to them in steps of up to 0.25 ns.
