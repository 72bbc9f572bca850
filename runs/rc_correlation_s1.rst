..
   ---------------------------------------------------------------------------
   rc_correlation_s1.rst  Layer RC against sign-off extraction, run s1
   ---------------------------------------------------------------------------

==============================================
Layer RC against sign-off extraction, run s1
==============================================

The set-up's slow-corner layer RC was compared with the parasitics that sign-off extracted in run s1
(runs/signoff_s1.rst), on the same routed layout, by ``scripts/rc_correlation.py --corner slow``. The limits are 5% on
the delay of the 200 worst setup paths and 10% on total net capacitance. Both hold::

    paths compared      200
    delay error mean    +0.58 %
    delay error worst   +3.35 %  (...g_active_box[5].active_shape[8]$_DFF_PP0_/CLK to ...u_box.rise_even[16]$_DFF_P_/D,
                                  9.775 ns against 9.458 ns)
    paths within 5 %    200 of 200
    total capacitance   1052.5398 pF against 1044.6683 pF
    capacitance error   +0.75 %
    RC CORRELATION PASS

The first attempt stopped with "cannot judge: a path lacks 'source_clock_path'", because a path from the reset port
is bounded by a maximum delay and has no launching clock. The script now takes such a path from its first pin. Only
the slow corner was compared. The typical and fast corners, and the flow's own global-route estimate against
extraction, were not run on this block.

Run r16
=======

The same comparison on the layout of r16, against the parasitics of its full sign-off run (``make rc-correlation``),
holds as well::

    paths compared      200
    delay error mean    +0.60 %
    delay error worst   +2.22 %  (pix_ready to ctree_gate_46_copy_3/GATE, 4.093 ns against 4.004 ns)
    paths within 5 %    200 of 200
    total capacitance   1057.9081 pF against 1048.5867 pF
    capacitance error   +0.89 %
    RC CORRELATION PASS
