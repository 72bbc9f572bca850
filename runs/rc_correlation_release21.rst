..
   ---------------------------------------------------------------------------
   rc_correlation_release21.rst  Layer RC of release 2.1, SRAM read paths
   ---------------------------------------------------------------------------

=======================
Layer RC of release 2.1
=======================

1 The failing path on r25
=========================

Each bank's SRAM launches its port 1 read data on the falling edge of
``clk1``. Every bit of ``dout1`` passes an ``a22o`` enable multiplexer into
its ``fetch_data`` flop, which captures on the next rising edge, half a cycle
later. The layer RC is judged on the 200 worst setup paths at each corner
(Layer RC against sign-off extraction at both corners, section 7). At the
fast corner of r25, release 2.0's layout, one of them is a read path of
bank 5 and misses the limit of 5 % in delay::

    fast corner, layer RC on the routed wires
      delay error worst   +5.23 %  (g_bank[5].u_bank.u_sram/clk1 to g_bank[5].u_bank.fetch_data[5]$_DFFE_PP_/D, 0.704 ns against 0.669 ns)
      paths within 5 %    199 of 200
    fail: 1 of 200 paths differ by more than 5 % in delay

1.1 Trace
---------

The path was traced on the files of the release run, with nothing changed,
by ``scripts/read_path_trace.py``. The script runs two sessions of the open
timer on the routed DEF with the ``ff_n40C_1v95`` cells, the SRAM's typical
view and ``constraints/func.sdc``, set up as after the clock tree
(``::clock_tree_built`` set, clocks propagated). The first reads sign-off's
extraction and finds the worst setup path through the pins given, the second
reads the layer-RC SPEF of the comparison and times the same pins. Delays are
taken from the text report at 0.1 ps, since the JSON report rounds arrivals
to 1 ps. Resistance is the sum of a net's resistors in each SPEF, and
capacitance is the net's total, wire only, since both files are written with
``PIN_CAP NONE``. The loads in the stage tables are the timer's, pin
capacitance included. The surroundings of each net are measured by the
census of ``scripts/net_context.py`` at its reach of 1.68 um, on routed and
special wires of the DEF. The run was pinned to three cores::

    KIT=/opt/orfs/flow/platforms/sky130hd/lef
    LIB=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib
    VIEWS=build/saentis_adb/views
    taskset -c 12-14 python3 scripts/read_path_trace.py --threads 3 \
        --def $R25/saentis_adb/final.def \
        --lef $KIT/sky130_fd_sc_hd.tlef $KIT/sky130_fd_sc_hd_merged.lef $VIEWS/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
        --liberty $LIB/sky130_fd_sc_hd__ff_n40C_1v95.lib $VIEWS/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
        --sdc constraints/func.sdc \
        --spef $R25/signoff/saentis_adb/parasitics/ff_n40C_1v95.spef $R25/rc-correlation/fast/layer_rc.spef \
        --banks '5:dout1[5]' 0 1 2 3 4 5 6 7 \
        --congestion $R25/saentis_adb/orfs/reports/sky130hd/saentis_adb/base/congestion.rpt \
        --out /tmp/trace/r25

``R25`` is the build folder of release 2.0's release run. The entry
``5:dout1[5]`` asks for the worst path through that one pin, and a bare
number for the worst path through all of the bank's ``dout1`` pins. The
whole trace took 74 s.

At 0.1 ps the path's delay is 0.7037 ns under the layer RC against
0.6689 ns extracted, +34.8 ps or +5.20 %, where 5 % is 33.4 ps. Its slack at
sign-off is 5.046 ns. The timer's report of the launching half reads as
follows under the layer RC, with the input pins left out::

          Cap      Slew     Delay      Time   Description
                 0.0293    0.0000    7.3634 v g_bank[5].u_bank.u_sram/clk1 (sky130_sram_2kbyte_1rw1r_32x512_8)
       0.0134    0.0085    0.4939    7.8573 v g_bank[5].u_bank.u_sram/dout1[5] (sky130_sram_2kbyte_1rw1r_32x512_8)
       0.0202    0.0420    0.0954    7.9530 v rebuffer18183/X (sky130_fd_sc_hd__buf_2)
       0.0029    0.0263    0.1134    8.0670 v _43210_/X (sky130_fd_sc_hd__a22o_1)
                 0.0263    0.0001    8.0671 v g_bank[5].u_bank.fetch_data[5]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_1)

and as follows under extraction::

          Cap      Slew     Delay      Time   Description
                 0.0292    0.0000    7.3667 v g_bank[5].u_bank.u_sram/clk1 (sky130_sram_2kbyte_1rw1r_32x512_8)
       0.0098    0.0066    0.4715    7.8382 v g_bank[5].u_bank.u_sram/dout1[5] (sky130_sram_2kbyte_1rw1r_32x512_8)
       0.0149    0.0346    0.0878    7.9263 v rebuffer18183/X (sky130_fd_sc_hd__buf_2)
       0.0025    0.0251    0.1087    8.0356 v _43210_/X (sky130_fd_sc_hd__a22o_1)
                 0.0251    0.0001    8.0356 v g_bank[5].u_bank.fetch_data[5]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_1)

1.2 Stages
----------

The path runs from ``dout1[5]`` through the repair buffer ``rebuffer18183``
(``buf_2``) and the multiplexer ``_43210_`` (``a22o_1``) to the flop. Its
stages are given below (delays in ps, loads in fF at the driver).

=====================================  ========  =========  ==========  ==============  ===============
Stage                                  Layer RC  Extracted  Difference  Load, layer RC  Load, extracted
=====================================  ========  =========  ==========  ==============  ===============
SRAM ``clk1`` to ``dout1`` (estimate)  493.9     471.5      +22.4       13.43           9.82
Wire of ``_00358_``                    0.3       0.3        0.0
``rebuffer18183`` (buf_2)              95.4      87.8       +7.6        20.19           14.92
Wire of ``net18183``                   0.6       0.6        0.0
``_43210_`` (a22o_1)                   113.4     108.7      +4.7        2.88            2.52
Wire of ``_15802_``                    0.1       0.0        +0.1
=====================================  ========  =========  ==========  ==============  ===============

Two thirds of the difference arise in the SRAM, and the rest in the buffer
and the multiplexer, whose loads and input slews are larger under the layer
RC. The wires themselves add less than 1 ps on either side.

1.3 Nets
--------

The capture flop's D pin stands 146.0 um west and 18.4 um south of the macro
pin (164.4 um apart in Manhattan distance), and the repair buffer 40.4 um
west and 29.6 um south of the pin. The nets of the path are given below
(lengths in um, beside, above and below in percent of the layer's length,
resistance in ohm, capacitance in fF, error of the layer RC against
extraction in percent).

============  =====  ======  ======  =====  =====  ====  ===========  ============  =====
Net           Layer  Length  Beside  Above  Below  R     C, layer RC  C, extracted  Error
============  =====  ======  ======  =====  =====  ====  ===========  ============  =====
``_00358_``   met2   5.01    96      10     32     40.8  11.71        8.10          +44.5
              met3   39.91   22      16     1
              met4   25.42   87      15     14
``net18183``  met1   11.04   100     3      0      64.9  17.91        12.64         +41.7
              met2   9.53    23      9      36
              met3   84.64   100     15     4
``_15802_``   met1   7.66    100     8      0      25.9  1.21         0.86          +41.6
============  =====  ======  ======  =====  =====  ====  ===========  ============  =====

Both files give every traced net the same resistance, so the whole
difference is capacitance. The layer-RC file puts all of it to ground, and
extraction puts 1.80 fF of ``_00358_`` and 5.74 fF of ``net18183`` into
coupling. Per um of wire, extraction gives ``_00358_`` 0.115 fF and
``net18183`` 0.120 fF, where the layer RC gives 0.167 and 0.170 fF.

``_00358_`` leaves the pin on met4 for 24.6 um, down to y = 588.28 um, and
runs 39.9 um west on met3 to a short met2 drop at the buffer. ``net18183``
rises from the buffer on met1 and met2 and runs 84.6 um west on met3 at
y = 593.82 um. Both met3 runs lie in the channel between banks 4 and 5,
18 to 24 um below bank 5's port 1 edge.

1.4 The SRAM stage
------------------

The SRAM has a typical view only, so every figure of this stage is an
estimate. Its ``clk1`` to ``dout1`` table gives 0.383, 0.412 and 0.529 ns at
1.72, 6.89 and 27.56 fF, the last being its ``max_capacitance``, and the same
at every clock slew, so it rises by 5.6 ps per fF of load on ``dout1``.
``constraints/func.sdc`` derates the SRAM's cell delays by 1.10 late, and the
timed delay rises by 6.2 ps per fF. The view's own delay at the path's loads is 449.0 ps
under the layer RC and 428.6 ps under extraction, and 493.9 and 471.5 ps with
the derate. Both loads lie far below the view's limit, where it gives
0.529 ns (0.582 ns derated). The buffer, by comparison, gives 1.4 ps per fF
(7.6 ps on 5.27 fF).

1.5 Surroundings
----------------

The two met3 runs were set against a random sample of 2,000 nets of r25, at
the census' reach of 1.68 um and at 0.4 um, which takes in the next track
only. The runs were pinned to cores 12 to 14::

    python3 scripts/net_context.py --def $R25/saentis_adb/final.def --tech-lef $KIT/sky130_fd_sc_hd.tlef \
        --nets _00358_ net18183 _15802_ --sample 2000 [--reach 0.4] \
        --spef $R25/signoff/saentis_adb/parasitics/ff_n40C_1v95.spef $R25/rc-correlation/fast/layer_rc.spef

The shares of met3 length are compared below (percent).

==================  ===========  =================  ================  =====  =====
Wires               Length (um)  Beside at 1.68 um  Beside at 0.4 um  Above  Below
==================  ===========  =================  ================  =====  =====
``_00358_``, met3   39.91        22                 0                 16     1
``net18183``, met3  84.64        100                0                 15     4
2,000 nets, met3    39,361       89                 42                43     36
==================  ===========  =================  ================  =====  =====

On the sample the layer RC reads 4.5 % below extraction in total capacitance
(27,455 against 28,738 fF). The path's met3 runs have no wire within 0.4 um,
so none on the next track, and ``net18183`` has one between 0.4
and 1.68 um away along all of its run. Little crosses them above or below.
The kit's minimum extraction rules give a met3 wire with nothing above or
below 0.088 fF/um alone, 0.109 fF/um with a wire 1.05 um away on one side and
0.130 fF/um with one on each side, so extraction gives these nets about the
capacitance of a lone wire. The set-up's fast-corner met3 value is
0.1747 fF/um, taken for a wire with a neighbour on the next track on either
side with a chance of one half, and the layers above and below half covered
(Technology set-up for sky130hd, section 3.2).

1.6 Slow corner
---------------

The same path was traced at the slow corner by the command of section 1.1
with the slow corner's files::

        --liberty $LIB/sky130_fd_sc_hd__ss_100C_1v60.lib $VIEWS/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
        --spef $R25/signoff/saentis_adb/parasitics/ss_100C_1v60.spef $R25/rc-correlation/slow/layer_rc.spef \
        --banks '5:dout1[5]' --out /tmp/trace/r25-slow

It reads 1.2331 ns against 1.1530 ns, +6.95 %, with its three nets 53 % to
54 % high, further out than at the fast corner. It is not judged there,
because the slow corner's 200 worst setup paths, with slacks up to 1.545 ns,
hold no SRAM read path. The miss is therefore not caused by a value of the
fast corner.

1.7 Cause
---------

The figures point to the surroundings of two nets together with the SRAM's
sensitivity to its load. The read data net and the repair buffer's output
net both run on met3 with nothing on the next track and almost nothing above
or below, so extraction gives them the capacitance of nearly lone wires,
0.115 and 0.120 fF/um, while the layer RC gives them its typical 0.17 fF/um.
The SRAM's derated view turns the 3.61 fF read in excess on ``dout1[5]`` into
22.4 ps, and the buffer and the multiplexer add 12.3 ps, so the path reads
34.8 ps slow against a limit of 33.4 ps. The set-up's rules and the timing
sessions do what they are written to do.

2 The same path on r19
======================

The same pins were traced on r19, release 1.0's layout, with its own
extraction and the layer-RC SPEF of the fast-corner comparison on its files,
by the command of section 1.1 with these files::

        --def $R19/saentis_adb/final.def \
        --spef $R19/signoff-par/parasitics/ff_n40C_1v95.spef build/rc-r19/fast/layer_rc.spef \
        --banks '5:dout1[5]' 0 1 2 3 4 5 6 7 --out /tmp/trace/r19

``R19`` is the build folder of r19. ``scripts/net_context.py`` was run on
r19's DEF as in section 1.5, for ``_00358_``, ``net522`` and ``_15731_``. The
comparison of
that layer-RC SPEF passes at the fast corner, 200 of 200 setup paths within
5 %, worst -2.15 %. The path was not among its 200, because its slack of
5.066 ns lies above the 200th path's 5.001 ns. The figures of both layouts
are compared below.

==============================================  ===================  =====================
Figure                                          r19                  r25
==============================================  ===================  =====================
Delay, layer RC (ns)                            0.7074               0.7037
Delay, extracted (ns)                           0.6848               0.6689
Error                                           +3.30 %, +22.6 ps    +5.20 %, +34.8 ps
Slack at sign-off (ns)                          5.066                5.046
Repair buffer                                   rebuffer522 (buf_2)  rebuffer18183 (buf_2)
Buffer from the pin, dx / dy (um)               -22.4 / -29.6        -40.4 / -29.6
Capture pin from the pin, dx / dy (um)          -197.3 / -21.5       -146.0 / -18.4
``_00358_`` length (um)                         51.58                70.34
``_00358_`` C, layer RC / extracted (fF)        8.42 / 6.83          11.71 / 8.10
SRAM load, layer RC / extracted (fF)            10.13 / 8.55         13.43 / 9.82
SRAM stage difference (ps)                      +9.9                 +22.4
Buffer output net length (um)                   184.60               105.21
Buffer output net C, layer RC / extracted (fF)  31.81 / 24.87        17.91 / 12.64
Buffer stage difference (ps)                    +9.7                 +7.6
Multiplexer stage difference (ps)               +3.2                 +4.7
==============================================  ===================  =====================

The stages of the path on r19 are given below (ps and fF).

=====================================  ========  =========  ==========  ==============  ===============
Stage                                  Layer RC  Extracted  Difference  Load, layer RC  Load, extracted
=====================================  ========  =========  ==========  ==============  ===============
SRAM ``clk1`` to ``dout1`` (estimate)  473.4     463.5      +9.9        10.13           8.55
Wire of ``_00358_``                    0.1       0.2        -0.1
``rebuffer522`` (buf_2)                113.2     103.5      +9.7        34.08           27.15
Wire of ``net522``                     1.4       1.5        -0.1
``_42772_`` (a22o_1)                   119.2     116.0      +3.2        2.46            2.60
Wire of ``_15731_``                    0.1       0.1        0.0
=====================================  ========  =========  ==========  ==============  ===============

Its nets are given below, in the units of section 1.3.

===========  =====  ======  ======  =====  =====  =====  ===========  ============  =====
Net          Layer  Length  Beside  Above  Below  R      C, layer RC  C, extracted  Error
===========  =====  ======  ======  =====  =====  =====  ===========  ============  =====
``_00358_``  met2   0.51    100     0      0      27.9   8.42         6.83          +23.2
             met3   22.08   21      17     2
             met4   28.99   92      13     2
``net522``   met1   33.12   100     8      0      105.2  31.81        24.87         +27.9
             met2   4.76    46      9      39
             met3   146.72  52      17     10
``_15731_``  met1   3.12    100     28     0      32.5   0.79         0.93          -15.1
             met2   1.70    100     53     53
===========  =====  ======  ======  =====  =====  =====  ===========  ============  =====

The two layouts run the path alike, with the same buffer and the same kind of
lone met3 runs, and both read high. On r25 the repair buffer stands 18 um
further west of the pin, so ``_00358_`` carries 17.8 um more met3, and the
SRAM's load reads 3.61 fF high against 1.58 fF. At 6.2 ps per fF this
accounts for the SRAM stages' 22.4 against 9.9 ps. The capture flop stands
51 um nearer the pin on r25, which shortens the buffer's output net, but that
net reads 41.7 % high against 27.9 %. None of its met3 has a wire within
0.4 um, against 9 % of the met3 of ``net522`` on r19. On r19 the worst read
paths of the eight banks lie between +0.74 % and +3.89 %.

3 The read paths of all eight banks on r25
==========================================

The worst setup path through the ``dout1`` pins of each bank was traced by the
command of section 1.1. In bank 5 it ends at ``fetch_data[1]``, not at the
failing ``fetch_data[5]``. The paths are given below (delays and slack in ns,
error in percent, position of the capture pin against the macro pin in um).

====  ============  =================  ========  =========  =====  =====  ======================  ======  =====  ========
Bank  Pin           Capture flop       Layer RC  Extracted  Error  Slack  Repair buffer           dx      dy     Distance
====  ============  =================  ========  =========  =====  =====  ======================  ======  =====  ========
0     ``dout1[6]``  ``fetch_data[6]``  0.7058    0.6902     +2.26  5.012  rebuffer451 (buf_2)     +194.5  +14.3  208.9
1     ``dout1[9]``  ``fetch_data[9]``  0.7557    0.7438     +1.60  4.997  rebuffer18164 (buf_2)   +273.0  -21.5  294.4
2     ``dout1[0]``  ``fetch_data[0]``  0.7436    0.7399     +0.50  4.977  rebuffer469 (clkbuf_4)  +384.7  +12.8  397.6
3     ``dout1[2]``  ``fetch_data[2]``  0.7033    0.6771     +3.87  5.102  rebuffer485 (buf_2)     +170.0  -25.4  195.4
4     ``dout1[5]``  ``fetch_data[5]``  0.7030    0.6949     +1.17  5.077  rebuffer18179 (buf_1)   +47.2   +22.2  69.4
5     ``dout1[1]``  ``fetch_data[1]``  0.7049    0.6936     +1.63  5.022  rebuffer508 (clkbuf_4)  -233.3  -16.0  249.3
6     ``dout1[5]``  ``fetch_data[5]``  0.7503    0.7423     +1.08  4.983  max_cap24004 (buf_2)    -305.6  +12.8  318.5
7     ``dout1[6]``  ``fetch_data[6]``  0.7195    0.6970     +3.23  5.082  rebuffer18196 (buf_2)   -198.8  -25.4  224.2
====  ============  =================  ========  =========  =====  =====  ======================  ======  =====  ========

Every path passes a repair buffer between the macro pin and the multiplexer,
and every capture flop stands 69 to 398 um from its pin. Banks 3, 4 and 7 are
not among the comparison's 200 paths, whose last has a slack of 5.055 ns.
The stage delays of all eight are given below as layer RC / extracted (ps),
with the path's difference.

====  ===============  =============  =============  =========  =====
Bank  SRAM (estimate)  Repair buffer  Multiplexer    Wires      Path
====  ===============  =============  =============  =========  =====
0     456.0 / 444.5    102.6 / 98.6   144.1 / 143.8  3.1 / 3.3  +15.6
1     483.4 / 473.9    101.1 / 96.3   168.8 / 170.7  2.4 / 2.9  +11.9
2     439.5 / 438.2    124.4 / 122.3  173.9 / 173.0  5.8 / 6.4  +3.7
3     484.9 / 464.5    102.9 / 99.0   113.6 / 111.6  1.9 / 2.0  +26.2
4     450.8 / 444.6    82.1 / 80.0    167.8 / 167.1  2.3 / 3.2  +8.1
5     452.4 / 448.5    126.8 / 121.6  120.8 / 118.6  4.9 / 4.9  +11.3
6     460.3 / 457.2    113.2 / 110.1  173.8 / 171.6  3.0 / 3.4  +8.0
7     483.2 / 465.8    113.8 / 109.9  120.7 / 119.3  1.8 / 2.0  +22.5
====  ===============  =============  =============  =========  =====

The SRAM's stage is given below for each path, the failing one first (loads
in fF, delays in ps, view without and timed with the derate, all of them
estimates from the typical view).

===========  ==============  ===============  ==========  ==============  ===============  ===============  ================  ==========  =========
Bank         Load, layer RC  Load, extracted  Difference  View, layer RC  View, extracted  Timed, layer RC  Timed, extracted  Difference  ps per fF
===========  ==============  ===============  ==========  ==============  ===============  ===============  ================  ==========  =========
5, dout1[5]  13.43           9.82             +3.61       449.0           428.6            493.9            471.5             +22.4       6.2
0            7.34            5.49             +1.85       414.6           404.1            456.0            444.5             +11.5       6.2
1            11.74           10.20            +1.54       439.5           430.7            483.4            473.9             +9.5        6.2
2            4.66            4.47             +0.19       399.5           398.4            439.5            438.2             +1.3
3            11.99           8.71             +3.28       440.9           422.3            484.9            464.5             +20.4       6.2
4            6.49            5.49             +1.00       409.8           404.1            450.8            444.6             +6.2        6.2
5            6.77            6.13             +0.64       411.3           407.7            452.4            448.5             +3.9        6.1
6            8.03            7.52             +0.51       418.5           415.6            460.3            457.2             +3.1        6.1
7            11.71           8.91             +2.80       439.3           423.4            483.2            465.8             +17.4       6.2
===========  ==============  ===============  ==========  ==============  ===============  ===============  ================  ==========  =========

Every path's SRAM stage moves by 6.1 to 6.2 ps per fF of the excess load on
``dout1``, so the SRAM stage grows with the error of the read data net alone.
The nets of each path are summed up below (lengths in um, resistance in ohm,
capacitance in fF, error in percent).

====  =================  ============  ======  =====  ===========  ============  ========  =====
Bank  Net                Name          Length  R      C, layer RC  C, extracted  Coupling  Error
====  =================  ============  ======  =====  ===========  ============  ========  =====
0     read data          ``_00039_``   37.54   47.7   5.63         3.77          0.44      +49.3
      repair buffer out  ``net451``    157.08  186.3  24.63        21.96         7.83      +12.1
      multiplexer out    ``_15633_``   45.86   42.5   8.16         8.49          4.27      -3.8
1     read data          ``_00106_``   56.37   41.3   9.25         7.71          2.25      +20.0
      repair buffer out  ``net18164``  140.30  130.9  22.66        19.36         8.11      +17.0
      multiplexer out    ``_15670_``   115.22  65.7   19.83        22.29         12.05     -11.0
2     read data          ``_00161_``   15.33   27.6   2.64         2.46          1.20      +7.7
      repair buffer out  ``net469``    221.93  133.3  37.31        35.54         17.79     +5.0
      multiplexer out    ``_15694_``   192.21  119.5  32.61        32.89         16.35     -0.8
3     read data          ``_00227_``   63.59   40.2   10.27        6.99          1.74      +46.9
      repair buffer out  ``net485``    139.93  91.5   24.05        21.58         10.46     +11.4
      multiplexer out    ``_15731_``   3.13    21.9   0.54         0.42          0.26      +29.9
4     read data          ``_00294_``   28.48   24.7   4.42         3.42          0.07      +29.3
      repair buffer out  ``net18179``  71.64   95.1   11.11        10.48         4.38      +5.9
      multiplexer out    ``_15768_``   113.63  125.2  17.66        18.19         13.49     -2.9
5     read data          ``_00354_``   30.66   26.7   4.76         4.12          0.36      +15.5
      repair buffer out  ``net508``    252.00  185.4  41.59        37.08         14.03     +12.2
      multiplexer out    ``_15797_``   3.44    31.2   0.57         0.56          0.20      +1.8
6     read data          ``_00422_``   39.48   26.0   6.31         5.80          1.35      +8.7
      repair buffer out  ``net24004``  189.32  95.8   32.09        29.98         14.28     +7.0
      multiplexer out    ``_15836_``   121.07  116.6  19.80        19.33         9.90      +2.4
7     read data          ``_00487_``   60.84   30.1   10.00        7.19          1.83      +39.0
      repair buffer out  ``net18196``  186.69  72.2   32.20        29.87         21.07     +7.8
      multiplexer out    ``_15871_``   6.90    34.5   1.05         1.02          0.32      +2.6
====  =================  ============  ======  =====  ===========  ============  ========  =====

The read data nets read 8 % to 49 % high. All but those of banks 0 and 2
leave the pin on 25 to 30 um of met4. The three that read more than 35 % high
(banks 0, 3 and 7) have a wire beside them at 1.68 um on 0 % to 48 % of each
layer's length from met2 to met4, where the sample has 89 % to 92 %. The nets after the buffer
read 5 % to 17 % high, except on the failing path (42 %). The five nets into
the flops that are longer than 40 um have half or more of their extracted
capacitance in coupling and read between 11 % low and 2 % high. The routed
length by layer and the surroundings of every net are given below, in the
units of section 1.3.

====  ============  =====  ======  ======  =====  =====  =====  ===========  ============  =====
Bank  Net           Layer  Length  Beside  Above  Below  R      C, layer RC  C, extracted  Error
====  ============  =====  ======  ======  =====  =====  =====  ===========  ============  =====
0     ``_00039_``   met2   27.29   48      13     23     47.7   5.63         3.77          +49.3
                    met3   9.64    0       0      0
                    met4   0.62    0       0      0
      ``net451``    met1   120.78  100     6      0      186.3  24.63        21.96         +12.1
                    met2   18.36   87      28     32
                    met3   17.94   100     17     3
      ``_15633_``   met1   0.82    100     0      0      42.5   8.16         8.49          -3.8
                    met2   1.18    47      8      44
                    met3   43.86   99      13     21
1     ``_00106_``   met1   2.52    73      0      0      41.3   9.25         7.71          +20.0
                    met2   1.87    0       0      53
                    met3   24.87   69      15     15
                    met4   27.11   81      14     22
      ``net18164``  met1   88.66   100     6      0      130.9  22.66        19.36         +17.0
                    met2   7.48    0       21     25
                    met3   44.16   100     18     6
      ``_15670_``   met1   15.92   100     10     0      65.7   19.83        22.29         -11.0
                    met2   3.62    97      19     64
                    met3   95.68   100     15     22
2     ``_00161_``   met1   5.52    100     0      0      27.6   2.64         2.46          +7.7
                    met2   0.26    0       0      0
                    met3   5.65    100     0      0
                    met4   3.91    0       38     15
      ``net469``    met1   83.02   99      3      0      133.3  37.31        35.54         +5.0
                    met2   3.21    0       30     45
                    met3   135.71  91      18     5
      ``_15694_``   met1   46.10   100     6      0      119.5  32.61        32.89         -0.8
                    met2   8.11    95      23     52
                    met3   138.00  100     18     9
3     ``_00227_``   met1   11.50   100     0      0      40.2   10.27        6.99          +46.9
                    met2   2.21    18      0      41
                    met3   21.89   9       11     0
                    met4   27.99   0       14     4
      ``net485``    met1   24.84   100     4      0      91.5   24.05        21.58         +11.4
                    met2   5.91    28      7      39
                    met3   106.66  89      18     5
                    met4   2.53    73      72     0
      ``_15731_``   met1   3.13    93      0      0      21.9   0.54         0.42          +29.9
4     ``_00294_``   met2   0.23    100     0      0      24.7   4.42         3.42          +29.3
                    met3   0.39    100     0      0
                    met4   27.86   89      14     13
      ``net18179``  met1   67.57   100     4      0      95.1   11.11        10.48         +5.9
                    met2   4.08    0       15     37
      ``_15768_``   met1   113.63  100     2      0      125.2  17.66        18.19         -2.9
5     ``_00354_``   met1   0.92    100     11     0      26.7   4.76         4.12          +15.5
                    met2   1.32    100     23     8
                    met3   0.26    100     0      0
                    met4   28.16   92      14     11
      ``net508``    met1   109.48  100     2      0      185.4  41.59        37.08         +12.2
                    met2   16.63   81      15     39
                    met3   125.89  99      16     7
      ``_15797_``   met1   1.74    100     0      0      31.2   0.57         0.56          +1.8
                    met2   1.70    100     18     53
6     ``_00422_``   met2   0.21    0       0      0      26.0   6.31         5.80          +8.7
                    met3   10.18   100     19     0
                    met4   29.09   92      13     27
      ``net24004``  met1   30.26   98      16     0      95.8   32.09        29.98         +7.0
                    met2   14.62   30      21     39
                    met3   144.44  98      18     10
      ``_15836_``   met1   81.12   100     9      0      116.6  19.80        19.33         +2.4
                    met2   0.24    64      0      0
                    met3   39.71   98      14     16
7     ``_00487_``   met2   1.88    0       26     47     30.1   10.00        7.19          +39.0
                    met3   30.55   27      19     1
                    met4   28.41   0       13     11
      ``net18196``  met1   1.84    100     0      0      72.2   32.20        29.87         +7.8
                    met2   14.95   69      19     31
                    met3   169.90  100     18     2
      ``_15871_``   met1   2.14    100     5      0      34.5   1.05         1.02          +2.6
                    met2   4.76    81      48     52
====  ============  =====  ======  ======  =====  =====  =====  ===========  ============  =====

The failing path differs from the others by having both of its long nets in
lone surroundings. Bank 3 comes nearest (+3.87 %), with a read data net
3.28 fF high (+20.4 ps at the SRAM) but a buffer output net only 11 % high.
The paths whose read data net reads less than 16 % high (banks 2, 5 and 6)
stay within 1.7 %.

Not measured: the SRAM was timed from its typical view at both corners, so
its delays at the fast and slow corners are not known. Extraction gives each
read data net as one resistor between two nodes, so its capacitance could not
be divided by layer from the node capacitances as in the earlier trace of
``in_data[6]``. The census counts the routed and special wires of the DEF,
not the metal inside cells or the SRAM, which neither extraction sees. The
hold paths, the typical corner, the global-route estimate and r19 at the slow
corner were not traced, and nothing was changed or tried.

4 The east-gap overflow
=======================

The global route of r25 ends 2 tracks over on 2 gcell edges, both horizontal
and on met1, as its final congestion table gives. Its report lists the two
gcells as follows::

    violation type: Horizontal congestion
    	comment: capacity:16 usage:17 congestion:1
    	bbox = (2235.6000, 1104.0000) - (2242.5000, 1110.9000) on Layer -
    violation type: Horizontal congestion
    	comment: capacity:15 usage:16 congestion:1
    	bbox = (2249.4000, 1104.0000) - (2256.3000, 1110.9000) on Layer -

Their nets are given below.

==========================  ==========  ==========================================================
Gcell (um)                  Usage       Nets
==========================  ==========  ==========================================================
(2235.6, 1104.0) to         17 of 16    ``ctree_node_119_net``, ``ctree_tap_14_flops_leaf_25_net``,
(2242.5, 1110.9)                        ``g_bank[7].u_bank.host_data_q[14]``, ``net18852``,
                                        ``net18938``, ``net24130``, ``net24131``, ``net25461``,
                                        ``net25463``, ``net2671``, ``net27235``, ``net29936``,
                                        ``net2997``, ``net3472``, ``net3489``, ``net4833``,
                                        ``net8387``
(2249.4, 1104.0) to         16 of 15    ``ctree_node_119_net``, ``net18852``, ``net18938``,
(2256.3, 1110.9)                        ``net24130``, ``net24131``, ``net24135``, ``net24538``,
                                        ``net25461``, ``net25463``, ``net2671``, ``net27235``,
                                        ``net29495``, ``net29936``, ``net2997``, ``net8387``,
                                        ``spare_96_high``
==========================  ==========  ==========================================================

The east P0 gap runs from bank 5's port 0 edge at y = 1028.90 um to bank 6's
at y = 1109.16 um. The two gcells lie at its north mouth, across bank 6's port
0 edge, about 75 um north of bank 5's port 0 pins. The router's log names the
area from (2221.8, 1007.4) to (2249.4, 1035.0) um, across bank 5's port 0
edge, as its tightest, at 119 % of what detailed routing can fill, but no
edge there is over at the end. Detailed routing of r25 ended with no
violation.

None of the 27 nets traced in sections 1 and 3 appears in the final report,
in the four reports of the route's iterations or in the three written after
repair, and none of their routed wires passes the two gcells. The traced
paths run along the port 1 edges of their banks, and the failing one lies
between y = 583 and 613 um, about 490 um south of the gcells. The overflow
therefore has no bearing on the path.

5 Fix and the new layout
========================

The cause lies in the layout, so the layout is changed and the set-up is
not. The specification registers macro read data at once, and release 2.0
let the placer take the capture flops along a band up to 400 um from their
pins, with a repair buffer on the pin's net (Saentis-ADB layout,
section 2.2). Every ``dout0`` and ``dout1`` capture flop of the eight banks
now stands beside its pin, and the floorplan check fails a capture flop over
30 um from its pin. A change of the layer RC would have had to lower the
typical capacitance that every other path is judged with, and the fast
corner's total capacitance already reads below extraction.

The trace was run again on layout r27 with ``make read-path-trace``, against
the parasitics of its sign-off slack run and the layer-RC SPEF of its
``make rc-correlation``. Each bank's worst port 1 read path is given below,
with the failing path of r25 last.

====  ===================  ===========  ==========  ========  ========  ==========
Bank  Capture flop         Layer RC     Extracted   Error     Pin to    Repair
                           (ns)         (ns)                  flop      buffers
====  ===================  ===========  ==========  ========  ========  ==========
0     ``fetch_data[2]``    0.5360       0.5297      +1.19 %   12.2 um   none
1     ``fetch_data[2]``    0.5348       0.5302      +0.87 %   9.0 um    none
2     ``fetch_data[2]``    0.5363       0.5322      +0.77 %   13.9 um   none
3     ``fetch_data[30]``   0.5390       0.5367      +0.43 %   18.8 um   none
4     ``fetch_data[16]``   0.5368       0.5319      +0.92 %   22.3 um   none
5     ``fetch_data[9]``    0.5347       0.5321      +0.49 %   7.9 um    none
6     ``fetch_data[29]``   0.5414       0.5429      -0.28 %   12.1 um   none
7     ``fetch_data[0]``    0.5316       0.5287      +0.55 %   10.9 um   none
5     ``fetch_data[5]``    0.5313       0.5287      +0.49 %   11.6 um   none
====  ===================  ===========  ==========  ========  ========  ==========

The read data net of each path is now 9 to 16 um, and although it still
reads up to 58 % high under the layer RC, that is under 1 fF, which the
SRAM turns into at most 6 ps. The path of bank 5 that failed is 0.14 ns
shorter (0.529 ns against 0.669 ns extracted). The comparison of r27 by the
specification's measure passes at both corners::

    slow corner   delay error worst   +3.27 %   paths within 5 %   200 of 200   capacitance error   +0.29 %
    fast corner   delay error worst   -1.97 %   paths within 5 %   200 of 200   capacitance error   -3.28 %

The fast corner's worst path is now ``pix_ready`` to an output stage flop
(1.142 ns against 1.165 ns), and the first read path comes 93rd. The
global route of r27 ends with one or two tracks over in the east P0 gap, at
x = 2194 to 2256 um, between the gap's mouth and the port 0 pins of banks 5
and 6, where the port 0 wires of both banks converge on the mouth. The P0
gap is 80 um, which the kept floorplan fixes, so the overflow is recorded
and not removed. Detailed routing of r27 ended with no violation.
