..
   ---------------------------------------------------------------------------
   clock_tree_builder.rst  First complete pass with the tree builder, r08
   ---------------------------------------------------------------------------

=================================================
First complete pass with the tree builder, r08
=================================================

1 Run
=====

The first layout to reach GDS (r08) took both clock trees from the tree
builder, bounded to 0.45 ns of skew and 0.25 ns of slew, with the kit's
clock buffers and no inverters. It placed 1,027 buffers on ``core_clk`` in
9 to 13 levels and 27 on ``fabric_clk`` in 4. Routing ended clean, and the
timing part of sign-off passed with 0.912 ns of setup slack and 9 ps of
hold slack.

2 Failure
=========

The clock insertion check on the routed layout, with sign-off's slow-corner
extraction, failed on ``core_clk``::

    insertion  core_clk   min  3.667  mean  3.884  max  4.405 ns  (limit 3.50)  latest g_bank[2].u_bank.u_sram/clk0
    skew       core_clk    0.738 ns  (limit 0.60)  earliest g_bank[4].u_bank.host_read_data[21]$_DFFE_PP_/CLK
    FAULT clock core_clk: insertion delay 4.405 ns at g_bank[2].u_bank.u_sram/clk0, over 3.50 ns
    FAULT clock core_clk: skew 0.738 ns from g_bank[4].u_bank.host_read_data[21]$_DFFE_PP_/CLK to g_bank[2].u_bank.u_sram/clk0, over 0.60 ns

3 Diagnosis
===========

The builder balanced the 88 clock gates as sinks of the tree and then built
two or three levels below each of them. The largest gate, which clocks 289
registers, was reached 2.0 ns before the last register, and every branch
without a gate was padded to match with chains of ``clkbuf_1`` to
``clkbuf_4`` of fanout one, so that paths to ungated registers ran through
up to 13 buffers. This is the case of design review finding R6.

The port 0 clock gates each drive one macro pin, and the builder left them
without a buffer. The buffer that the flow then added after each of them
came after balancing, so the ``clk0`` pins were the latest sinks by about
0.4 ns.

Builder settings did not cure it. The trials below were built on the r01
placement and timed on the placement estimate at the slow corner, with the
SDC's derates, so their figures run above the check's.

=================================================  ==========  ==========
Setting                                            Earliest    Latest
=================================================  ==========  ==========
Bounded as above                                   3.16 ns     3.95 ns
Clusters of 30 sinks within 100 um                 3.44 ns     4.26 ns
``clkbuf_16`` at the root and in the tree          3.40 ns     4.17 ns
Trees built without timing                         3.66 ns     4.39 ns
Buffers after the port 0 gates before the tree     3.60 ns     4.21 ns
Clock gates copied by the builder                  3.69 ns     4.61 ns
Clock gates marked as leaves of the tree           6.40 ns     8.11 ns
=================================================  ==========  ==========

4 Decision
==========

``core_clk`` gets a designed tree (``runs/clock_tree_designed.rst``) with the
same number of stages below every tap and the gates at the leaf level.
``fabric_clk``, whose 668 registers the builder reached in 1.45 ns with 5 ps
of skew, keeps the builder's tree.
