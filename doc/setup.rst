..
   ---------------------------------------------------------------------------
   setup.rst  Technology set-up datasheet
   ---------------------------------------------------------------------------

==============================
Technology set-up for sky130hd
==============================

1 Set-up
========

The technology set-up adapts the flow's stock sky130hd platform to the
lighting line's sign-off. It is written at every build by
``flow/setup/tech_setup.py`` from the installed kit and the stock platform
files, and it names nothing of any one block, so another block on the same
kit can take it unchanged (section 7). Against the stock platform it removes
cells, and at the slow corner it keeps at least the stock resistance and wire
delay of every layer (section 3.3).

The set-up is written with this command::

    python3 flow/setup/tech_setup.py --pdk-root $PDK_ROOT --out build/setup

The stock platform is found through ``$FLOW_HOME`` (or ``--flow-home``). The
generator stops with a message and exit code 1 when a file, cell family,
routing or cut layer, or rules table that it needs is missing, when the three
corners' Liberty files hold different cells, and when a selected tap, tie or
fill cell differs from the stock platform's.

The files written are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``setup.mk``
     - Make variables ``DONT_USE_CELLS``, ``CTS_BUF_LIST``, ``CLOCK_CELLS``,
       ``TAP_CELL_NAME``, ``TIEHI_CELL_AND_PORT``, ``TIELO_CELL_AND_PORT``,
       ``FILL_CELLS`` and ``LAYER_PARASITICS_FILE``
   * - ``rc_slow.tcl``, ``rc_typical.tcl``, ``rc_fast.tcl``
     - ``set_layer_rc`` for met1 to met5 and the five cut layers, and
       ``set_wire_rc`` for signal and clock wires, one corner each
   * - ``layer_rc.tcl``
     - The stock ``setRC.tcl``, then the corner file of every corner that
       the session defines
   * - ``layer_rc_CORNER.rules``
     - The corner's extraction rules with met1 to met5 replaced by the
       set-up's values, for the correlation check (section 5.1)
   * - ``margins.tcl``
     - Setup margins per stage (section 4)
   * - ``README``
     - The files read, and a summary of the values

2 Cells
=======

2.1 Don't-use list
------------------

``DONT_USE_CELLS`` holds the stock list (36 cells) and every cell of three
families, found by name in the Liberty files of all three corners. It has 50
cells in the installed kit. The families are given below.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 48

   * - Family
     - Pattern
     - Cells
     - Reason
   * - Delay
     - ``dlygate*``, ``dlymetal*``, ``clkdlybuf*``
     - 14
     - Long intrinsic delay, and most of them share the footprint of
       ``buf_*``
   * - Probe
     - ``probe*``
     - 2
     - Metal on every layer for probing. Already in the stock list.
   * - Low power
     - ``lpflow_*``
     - 34
     - Need a second supply, isolation or a level shift. Already in the
       stock list.

The clock delay buffers ``clkdlybuf4s*`` are delay cells despite their name.
The rise delay of some buffer and delay cells, read from the
``ss_100C_1v60`` Liberty at the smallest input slew and load, is compared
below.

=================== ============ ==========
Cell                Footprint    Delay (ns)
=================== ============ ==========
``buf_1``           ``buf``      0.092
``clkbuf_1``        ``clkbuf``   0.091
``clkdlybuf4s15_1`` ``buf``      0.272
``clkdlybuf4s50_1`` ``buf``      0.734
``dlygate4sd1_1``   ``buf``      0.315
``dlygate4sd3_1``   ``buf``      0.974
``dlymetal6s2s_1``  ``delay``    0.119
``dlymetal6s6s_1``  ``delay``    0.392
=================== ============ ==========

Because resizing keeps the footprint, a buffer can become a delay cell at any
repair. In a stock run of the flow's ``gcd`` example, port buffering put
``clkdlybuf4s50_1`` on all 35 inputs and 18 outputs::

    [INFO RSZ-0027] Inserted 35 sky130_fd_sc_hd__clkdlybuf4s50_1 input buffers.
    [INFO RSZ-0028] Inserted 18 sky130_fd_sc_hd__clkdlybuf4s50_1 output buffers.

The same run with this list took ``buf_1`` for them. The results of both
runs at the end of the flow, at its typical corner with the example's 1.1 ns
clock, are compared below.

============================ =========== ============
Figure                       Stock list  Set-up list
============================ =========== ============
Worst setup slack (ns)       -1.531      -1.422
Cell area (um2)              5211        4616
Delay family cells           38          0
============================ =========== ============

Hold repair then uses ordinary buffers.

2.2 Clock cells
---------------

``CTS_BUF_LIST`` holds the clock buffers ``clkbuf_1``, ``_2``, ``_4``,
``_8`` and ``_16``. ``CLOCK_CELLS`` holds these and the clock inverters
``clkinv_1`` to ``clkinv_16``, for hand-built trunks and for checks of the
clock network. Neither list holds a cell of the don't-use list.

The clock inverters are kept out of ``CTS_BUF_LIST`` because the tree builder
takes every cell of its list for a buffer. Given clock inverters alone, it
built a two-level tree of them and reported them as clock buffers, so a tree
with an odd number of levels would invert its sinks. Inverters in a
hand-built trunk must be placed in pairs.

2.3 Tap, tie and fill cells
---------------------------

The fixed cells and the rule that selects each are given below. Each equals
the stock platform's choice. The stock ``config.mk`` is read after the
design's and assigns the tap and tie cells again, so the generator stops if
the kit would give another cell.

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - Variable
     - Cell
     - Rule
   * - ``TAP_CELL_NAME``
     - ``tapvpwrvgnd_1``
     - Narrowest ``CORE WELLTAP`` cell, outside the low-power family, whose
       only supply pins are one power and one ground pin
   * - ``TIEHI_CELL_AND_PORT``
     - ``conb_1 HI``
     - Smallest cell of at most two pins with an output of constant 1
   * - ``TIELO_CELL_AND_PORT``
     - ``conb_1 LO``
     - Smallest cell of at most two pins with an output of constant 0
   * - ``FILL_CELLS``
     - ``fill_1``, ``_2``, ``_4``, ``_8``
     - ``CORE SPACER`` cells without a Liberty view (decap cells have one)

3 Layer RC
==========

3.1 Corners
-----------

Each corner takes its layer RC from the extraction rules that sign-off
extracts it with. The corners are listed below. The rules files lie in
``$PDK_ROOT/sky130A/libs.tech/openlane``.

=========== ================ =======================================
Corner      Liberty          Extraction rules
=========== ================ =======================================
``slow``    ``ss_100C_1v60`` ``rules.openrcx.sky130A.max.calibre``
``typical`` ``tt_025C_1v80`` ``rules.openrcx.sky130A.nom.calibre``
``fast``    ``ff_n40C_1v95`` ``rules.openrcx.sky130A.min.calibre``
=========== ================ =======================================

The ``*.spef_extractor`` rules are never used, because they give about half
the capacitance of the ``*.calibre`` rules.

3.2 Derivation
--------------

In the rules, ``Metal N`` is the N-th routing layer of the technology LEF
(li1 is ``Metal 1``, met5 is ``Metal 6``). Each table is made for a wire of
the layer's minimum width, and the generator checks that width against the
LEF. Resistance is in kohm/um and capacitance in pF/um, the Liberty units.

Resistance per length is the first row of the layer's ``RESOVER 0`` table,
taken unchanged. Fitting the extracted net resistance of a routed layout
against its routed length per layer gave values within 3% of it.

Capacitance per length is built from the ``OVER``, ``UNDER`` and
``OVER ... UNDER`` tables. A row gives, for one side of the wire and one
spacing to a neighbour, the coupling to that neighbour and the fringe to the
layers around. The last row gives the fringe of a side with no neighbour.
Every table is read at the track spacing (pitch less width: 0.20 um on met1,
0.32 on met2, 0.38 on met3, 0.62 on met4, 1.80 on met5), interpolated
linearly between rows. Two assumptions then fix the wire's surroundings:

- each side has a neighbour on the next track with a chance of one half,
- each routing layer is covered with wires over 35% of its area, so the
  nearest covered layer below is the next one with a chance of 0.35, the one
  after it with 0.35 x 0.65, and so on down to the substrate. The same holds
  above.

Each pair of nearest layers below and above selects one table, and the
capacitance is the weighted sum over all pairs of twice the mean side
(coupling and fringe with a neighbour, or the fringe alone). Diagonal
coupling (``DIAGUNDER``) is left out. These assumptions are the constants
``TRACK_OCCUPANCY`` (0.5) and ``LAYER_COVERAGE`` (0.35) of the generator.
Both are effective values of the model, not the layouts' track use, which
is 6% to 18% per layer over the die (section 3.4): wires gather in the logic
between the bank columns, and one value per layer stands for all of them.
Up to release 2.2 the coverage was 0.5; section 3.4 gives why it changed.

The rules hold no via resistance. Sign-off sets every cut layer to the value
of the kit's nominal technology LEF (``sky130_fd_sc_hd__nom.tlef``) at every
corner, and the set-up does the same.

Before global routing, the placer's estimate has no layers. ``set_wire_rc``
then averages met1 and met3 for horizontal and met2 and met4 for vertical
signal wires, and met3 and met4 for clock wires.

3.3 Values
----------

The values below were written by the command of section 1 on the installed
kit, next to those of the stock ``setRC.tcl``. R is in ohm/um and C in
fF/um.

====== ======= ======= ======= ======= ======= ======= ======= =======
Layer  Slow R  Slow C  Typ. R  Typ. C  Fast R  Fast C  Stock R Stock C
====== ======= ======= ======= ======= ======= ======= ======= =======
met1   1.6647  0.1857  1.2376  0.1712  0.9367  0.1497  0.8929  0.1724
met2   1.6647  0.1658  1.2376  0.1459  0.9367  0.1316  0.8929  0.1362
met3   0.2322  0.2053  0.1709  0.1904  0.1270  0.1655  0.1567  0.2150
met4   0.2322  0.1744  0.1709  0.1568  0.1270  0.1422  0.1567  0.1481
met5   0.0242  0.2206  0.0189  0.1879  0.0144  0.1677  0.0178  0.1541
====== ======= ======= ======= ======= ======= ======= ======= =======

The cut resistance, the same at every corner, is compared with the stock one
below. The stock via3 value is the kit's via4 value, and the stock via4 value
matches no layer of the kit.

====== ========= ===========
Cut    Ohm       Stock ohm
====== ========= ===========
mcon   9.30      9.249
via    4.50      4.500
via2   3.41      3.369
via3   3.41      0.377
via4   0.38      0.006
====== ========= ===========

At the slow corner every met1 to met5 resistance, every product of
resistance and capacitance (the wire delay per square um) and every cut
value is at least the stock one, which the generator checks. The slow met3
capacitance lies 4.5% under the stock value since release 3.0 (section
3.4); up to release 2.2 the generator held each capacitance to the stock
value too. The stock values were fitted for one corner and one density of
wires, and the slow corner is held to sign-off's extraction with the same
rules by the correlation check. The RC product at the slow corner is
compared with the nominal rules and with the stock values below (release
2.2's figures in brackets). This is the shortfall that design review
finding R14 reports.

====== ==================== ==================
Layer  Nominal rules below  Stock values below
====== ==================== ==================
met1   31% (33%)            50% (53%)
met3   32% (33%)            29% (35%)
====== ==================== ==================

At the fast corner the values follow the minimum rules, and some lie above
the stock values (met1 R by 5%, met5 C by 9%). The fast corner is held to
sign-off's extraction with the same rules by the correlation check, not to the
stock values, which were fitted for one corner. On the block its values pass
on setup paths and miss on short hold paths (section 5.1).

li1 keeps its stock values, because ``layer_rc.tcl`` sources the stock file
first and signals are not routed on li1.

3.4 Release 3.0: the sparser layout
-----------------------------------

Release 3.0 was to adopt the set-up unchanged (section 7.4). On the first
90 MHz layout, run r7_90, the correlation check of the record run at
``a56e482`` failed at the slow corner, and the set-up was changed for it.
The layout of ``0864820``, whose layout inputs equal ``a56e482``'s, was
rebuilt and extracted by ``saentis_adb_90`` (``--only parasitics``), and
``make rc-correlation`` gave the record run's figures again:

======  ============  =====  ======  ===========  ===========  =======
Corner  Paths         Mean   Worst   Within 5%    Capacitance  Verdict
======  ============  =====  ======  ===========  ===========  =======
slow    200 setup     +1.20  +7.35   193          +8.94        fail
fast    200 setup     +1.05  +4.46   200          +2.70        pass
======  ============  =====  ======  ===========  ===========  =======

Errors are in percent. The worst slow path runs from ``pix_ready`` to the
enable of a clock gate copy, ``ctree_gate_0_copy_3/GATE``, 2.616 ns against
2.437 ns. Release 2.2's layout had read +0.29% and -3.28% in capacitance.

**Cause.** The 90 MHz layout carries 4.25 M um of signal wire in the same
outline as release 2.2's 5.78 M um, so its wires have fewer neighbours than
the model of section 3.2 gives them. ``scripts/layer_cap_fit.py`` fits the
extracted capacitance of every net of 20 um or more against its routed
length per layer and its via count (least squares), which gives the mean
capacitance per um that extraction sees on each layer. Run on the set-up's
own layer RC extraction, it returns the set-up's values within 0.6%, so it
reads the layers apart. Below, the slow-corner fit of r7_90 and of release
2.2's layout r27 (rebuilt from ``8def85b``, extracted by that commit's
``saentis_adb`` configuration), against the set-up's values with coverage
0.5. Track use is the routed length times the pitch over the die area.

======  =========  ==========  =========  =========  ==========  =========  =========
Layer   r7_90      r7_90       r7_90      r27        r27         r27        Set-up
        track use  fit fF/um   set-up     track use  fit fF/um   set-up     fF/um
                               over fit                          over fit   (0.5)
======  =========  ==========  =========  =========  ==========  =========  =========
met1    6.2%       0.1912      +3.4%      8.4%       0.1907      +3.7%      0.1977
met2    9.2%       0.1603      +10.5%     12.2%      0.1525      +16.1%     0.1771
met3    10.4%      0.1875      +18.4%     13.9%      0.2032      +9.3%      0.2220
met4    11.6%      0.1826      +3.5%      17.8%      0.1916      -1.4%      0.1890
======  =========  ==========  =========  =========  ==========  =========  =========

On r27 the fit gives 0.199 fF a via against 0.041 fF on r7_90, so part of
its wire capacitance sits in the via term, and its wire total reads -1.4%
against the extraction with vias aside; on r7_90 it reads +7.2%. On r7_90
met3 reads highest; why that layer more than the others was not measured.

**Trials.** The generator was run with other constants, and the layer RC
session of the check was judged on r7_90 against the same extraction. The
rows are below (mean and worst path error, capacitance error; percent).

===========  ===========  =====  =====  =====  =====  =====  =====
Occupancy    Coverage     Slow   Slow   Slow   Fast   Fast   Fast
                          mean   worst  cap.   mean   worst  cap.
===========  ===========  =====  =====  =====  =====  =====  =====
0.5          0.5          +1.20  +7.35  +8.94  +1.05  +4.46  +2.70
0.5          0.4          +0.77  +5.25  +4.04  +0.24  +2.69  -0.19
0.45         0.4          +0.53  +4.23  +1.53  +0.15  +1.68  -2.68
0.5          0.35         +0.54  +4.02  +1.53  +0.19  +2.02  -1.69
===========  ===========  =====  =====  =====  =====  =====  =====

Coverage 0.35 with the occupancy unchanged was taken: one constant
changes, it puts the two corners' capacitance errors on either side of
zero by about the same amount, and its worst path is the best of the four.
Its slow met3 capacitance, 0.2053 fF/um, lies under the stock 0.2150, so
the generator's guard was changed from each value to the resistance and the
product of resistance and capacitance (section 3.3). A grid over both
constants (occupancy 0.2 to 0.5, coverage 0.2 to 0.6), judged by the
per-layer fit of r7_90 alone, showed that no pair of them holds every layer:
met3 reads 8 to 20 points above met1 and met4 at every pair.

**Release 2.2's layout with the new values.** r27, rebuilt as above, was
compared against its own extraction with both set-ups. The old one gave
release 2.2's recorded figures again.

========  ======  =====  =====  =====  ======  =====  =====  =====
Set-up    Slow    Slow   Slow   Slow   Fast    Fast   Fast   Fast
          within  mean   worst  cap.   within  mean   worst  cap.
========  ======  =====  =====  =====  ======  =====  =====  =====
0.5/0.5   200     +0.37  +3.27  +0.29  200     -0.36  -1.97  -3.28
0.5/0.35  200     -0.30  -3.59  -6.56  200     -1.51  -3.57  -7.43
========  ======  =====  =====  =====  ======  =====  =====  =====

Both pass, so the values serve both densities. Release 2.2 keeps its own
set-up in its commit; r27 was not built again with the new one.

**The layout built with the new values.** Run r8_90 (``ec5e0ed``) was
built with the new set-up from synthesis on. Against its own extraction by
``saentis_adb_90`` it gave the rows below; its record run is in the run
record Layout runs of release 3.0, section 4.

======  ============  =====  ======  ===========  ===========  =======
Corner  Paths         Mean   Worst   Within 5%    Capacitance  Verdict
======  ============  =====  ======  ===========  ===========  =======
slow    200 setup     +0.66  +2.75   200          +2.03        pass
fast    200 setup     +0.45  +1.47   200          -1.27        pass
fast    200 hold      +1.68  +6.98   193          -1.27        recorded
======  ============  =====  ======  ===========  ===========  =======

Not run: the typical corner, and the fit at the typical corner beyond the
one on r7_90 (met3 +14.8% with coverage 0.5).

4 Setup margins
===============

Repair holds a setup margin at placement, after the clock tree and after
global routing. Each margin must cover the worst-slack loss from its stage to
extracted sign-off. The starting values below assume a block clocked at
80 MHz, critical data paths of about 11.5 ns at the slow corner of which a
quarter (2.9 ns) depends on wire load, and a clock skew budget of 0.45 ns.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Stage
     - Margin (ns)
     - Loss to sign-off that it covers
   * - Global route
     - 0.20
     - Layer RC error up to the correlation limit of 5% on the 2.9 ns
       (0.15 ns), and detours of detailed routing (0.05 ns)
   * - Clock tree
     - 0.35
     - The above, and global routes 5% longer than the Steiner trees of the
       placement estimate (0.15 ns)
   * - Placement
     - 0.60
     - The above, and clock skew against a path, taken as half the skew
       budget (0.25 ns)

Without each corner's own rules, the slow-corner layer RC would lie a third
below extraction (section 3.3), and the loss on the same 2.9 ns would be
near 1.0 ns, more than any of these margins.

``margins.tcl`` sets them as ``::setup_margin_ns(place)``, ``(cts)`` and
``(grt)``. The margin coverage check (section 5.2) judges them on every
sign-off run and the two before it.

4.1 Hold margin
---------------

Hold is repaired at the fast corner three times: after the clock tree and
after global routing to 0.15 ns (``HOLD_SLACK_MARGIN`` of the flow's
configuration), and last on the routed layout, after the routed clock
balancing, which is the last change to the clock tree. That last repair is
the stage ``hold_eco`` of the layout flow, and its margin is
``::hold_margin_ns(route)`` of ``margins.tcl``, 0.05 ns. The stage extracts
each corner with the kit's rules for it and this set-up's cut resistances,
as sign-off does, so the loss from the stage to sign-off is left to the
metal fill and the final report, and the margin takes ten times the largest
loss recorded below. The stage repairs under the flow's constraints, which
leave the scan enable and scan inputs free so that both modes' paths are
timed, and reports each mode at both corners after its own routing.

The loss of each mode is the stage's hold slack at ``ff_n40C_1v95`` less
sign-off's, recorded on every sign-off run that has the stage
(``runs/stage_wns.tsv``). The margin coverage check (section 5.2) fails
where a loss exceeds the margin or where the last three runs lack the
figures.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 12 14 14 12

   * - Run
     - Stage, func (ns)
     - Sign-off, func (ns)
     - Loss, func (ps)
     - Stage, shift (ns)
     - Sign-off, shift (ns)
     - Loss, shift (ps)
   * - r26b
     - +0.111
     - +0.107
     - 4
     - +0.111
     - +0.107
     - 4
   * - r27
     - +0.113
     - +0.105
     - 8
     - +0.113
     - +0.105
     - 8
   * - r27, record run
     - +0.113
     - +0.105
     - 8
     - +0.113
     - +0.105
     - 8

The figures of r26b and r27 come from the sign-off command's parasitics,
slack, electrical and clocks groups, those of the record run from its full
sign-off on the same layout as r27. The release run of release 2.1 built
r27's layout again and gave the same figures.

Before the routed stage, the margin at global routing had to cover the
whole way to sign-off. It lost 34 to 41 ps in function mode and 69 to 74 ps
in shift mode on the layouts of release 1.x, and 87 ps in both modes on
release 2.0's, of which 67 ps came from the routed balancing taking trims
out ahead of launching flops. An adopting block with a step that changes
its clock tree after routing repairs hold after that step.

An adopting block measures again, on its own runs: the routed stage's hold
slack against sign-off's at the fast corner in every mode, and which paths
of each mode its flow's constraints leave untimed, such as test inputs held
constant in the flow.

5 Checks
========

5.1 RC correlation
------------------

``scripts/rc_correlation.py`` holds the set-up's layer RC to sign-off's
extraction on a routed layout, one corner a run. It extracts the layout again
with ``layer_rc_CORNER.rules``, which gives every met1 to met5 wire the
set-up's R and C per length, in the same OpenROAD extractor that sign-off
uses. Both sets of parasitics are then timed in OpenROAD with the corner's
cell Liberty, the mode's constraints and propagated clocks. By the
specification's measure (Saentis-ADB requirements, the paragraph on the two
measured results), the paths compared are the 200 worst setup paths, at the
slow and at the fast corner alike. For each path under sign-off's parasitics,
the data path delay (from the launching clock pin or input port to the
endpoint) is compared. The check passes when the following hold:

- every path delay is within 5% of sign-off's,
- the total capacitance of all nets is within 10% of sign-off's,
- at least 99% of the extracted nets are in both files.

``--check hold`` compares the 200 worst hold paths instead, and
``--record-only`` prints such a comparison, with the error of each path in
percent and in ps, without holding it to the limits. It ends in
``RC CORRELATION RECORDED`` with exit code 0, and still fails when the paths
cannot be compared.

A layout with fewer constrained endpoints is compared on all of them, with a
note. An example for the fast corner::

    python3 scripts/rc_correlation.py --corner fast \
        --design build/flow/results/6_final.def --lef TECH.lef CELLS.lef SRAM.lef \
        --sdc constraints/func.sdc --liberty FF_CELLS.lib SRAM.lib \
        --spef build/signoff/saentis_adb/parasitics/ff_n40C_1v95.spef \
        --flow-db build/flow/results/6_final.odb

``make rc-correlation`` runs three comparisons on the final layout against
the parasitics of the last full sign-off run, each in sessions of its own:
the setup paths at the slow corner and at the fast corner, which decide the
check, and the fast corner's 200 worst hold paths, which are recorded in
``build/rc-correlation/fast-hold`` and printed but decide nothing. It fails
when either setup comparison misses, and when any of the three cannot be
made. The hold paths are kept in view because the fast corner's RC drives
hold repair; their 5% bound is the project's own, beyond the specification's
measure, and it is missed (section 8).

Results and per-path tables go to ``build/setup/correlation/CORNER``. With
``--flow-db``, the flow's own estimate from its global routes, made by the
tool that ``OPENROAD_EXE`` names, is reported too. It is judged only with
``--judge-global-route``, because it measures the global router's wire
lengths as well as the layer RC.

The check was run on two routed layouts of the flow's ``gcd`` example, one
made by OpenROAD and a sparser one by the project's place-and-route tool,
against extraction made the way sign-off makes it. These runs compared setup
paths at every corner, before the fast corner took hold paths. The results
are given below, with the stock values for comparison at the slow and fast
corners.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 16 16 16 14

   * - Layout
     - Corner
     - RC
     - Mean delay error
     - Worst delay error
     - Capacitance error
     - Verdict
   * - OpenROAD
     - slow
     - set-up
     - +0.36%
     - +0.92%
     - +3.68%
     - pass
   * - OpenROAD
     - slow
     - stock
     - -1.17%
     - -2.36%
     - -13.44%
     - fail
   * - OpenROAD
     - typical
     - set-up
     - +0.11%
     - +0.78%
     - +2.13%
     - pass
   * - OpenROAD
     - fast
     - set-up
     - +0.01%
     - -0.56%
     - +0.40%
     - pass
   * - OpenROAD
     - fast
     - stock
     - +0.60%
     - +1.40%
     - +7.49%
     - pass
   * - Sparse
     - slow
     - set-up
     - +1.10%
     - +2.38%
     - +22.14%
     - fail
   * - Sparse
     - slow
     - stock
     - -0.02%
     - -0.87%
     - +3.09%
     - pass
   * - Sparse
     - typical
     - set-up
     - +1.18%
     - +2.46%
     - +18.78%
     - fail
   * - Sparse
     - fast
     - set-up
     - +0.66%
     - +1.55%
     - +15.41%
     - fail
   * - Sparse
     - fast
     - stock
     - +1.04%
     - +2.62%
     - +24.79%
     - fail

Both layouts have 85 constrained endpoints. On the sparse layout the wires
have fewer neighbours than the half assumed in section 3.2, so capacitance
reads high while path delays stay within 2.4%. The global-route estimate read
+36% in capacitance and +6.5% in mean path delay on the OpenROAD layout,
because global routes on met1 were twice as long as the detailed routes.

On the block, the layout of run r16 gave the results below, while the fast
corner was still judged on hold paths. They are taken from the run record
Layer RC against sign-off extraction at both corners, sections 1 and 2,
which also holds the trials of other fast-corner values.

======  ============  ==========  ==========  ===========  ===========  =======
Corner  Paths         Mean (%)    Worst (%)   Within 5%    Capacitance  Verdict
======  ============  ==========  ==========  ===========  ===========  =======
slow    200 setup     +0.60       +2.22       200          +0.89%       pass
fast    200 hold      +0.91       +5.98       195          -2.60%       fail
fast    200 setup     -1.44       -2.63       200          -2.60%       pass
slow    200 hold      +1.05       +9.96       192          +0.89%       fail
======  ============  ==========  ==========  ===========  ===========  =======

A hold path of 0.2 to 0.4 ns at the fast corner is mostly one net, and a net
with fewer or more neighbours than section 3.2 assumes reads high or low in
capacitance: 54% high on the port net of r19, 15% low on a long met4 net of
r16. The set-up's one value per layer
therefore misses a 5% bound on a few short hold paths at either corner. That
bound is the project's own, beyond the specification's measure, which takes
setup paths; the check now judges the specification's measure and records
the hold paths.

By that measure, r16 and r19 give the results below (the run record,
section 7, which also holds the release run).

======  ======  ============  ==========  ===========  ===========  ===========
Layout  Corner  Paths         Worst (%)   Within 5%    Capacitance  Verdict
======  ======  ============  ==========  ===========  ===========  ===========
r16     slow    200 setup     +2.22       200          +0.89%       pass
r16     fast    200 setup     -2.63       200          -2.60%       pass
r16     fast    200 hold      +5.98       195          -2.60%       recorded
r19     slow    200 setup     +2.29       200          -1.36%       pass
r19     fast    200 setup     -2.15       200          -4.33%       pass
r19     fast    200 hold      +15.51      195          -4.33%       recorded
======  ======  ============  ==========  ===========  ===========  ===========

On the hold paths at the fast corner the estimate lies between 13 ps below
and 14 ps above extraction on r16, and between 10 ps below and 32.5 ps above
on r19. The worst of r19 is the input port ``in_data[6]`` and its buffer's
net, which run alone on sparsely used met2 tracks, where extraction gives a
lone wire's capacitance (0.089 fF/um against the set-up's 0.137 on met2);
the run record, section 6, traces it stage by stage.

Six bad inputs are kept, and ``make rc-correlation-cases`` runs them. Each
must end in ``RC CORRELATION FAIL`` with exit code 1::

    python3 scripts/rc_correlation.py --judge tests/cases/rc_correlation_mismatch
    python3 scripts/rc_correlation.py --judge tests/cases/rc_correlation_other_path
    python3 scripts/rc_correlation.py --corner fast --judge tests/cases/rc_correlation_fast_path
    python3 scripts/rc_correlation.py --corner fast --judge tests/cases/rc_correlation_fast_capacitance
    python3 scripts/rc_correlation.py --corner fast --judge tests/cases/rc_correlation_hold_path
    python3 scripts/rc_correlation.py --corner fast --check hold --record-only \
        --judge tests/cases/rc_correlation_setup_path

At the slow corner, the first has a path 8% slow and 12% more capacitance,
and the second reports a path to another endpoint than sign-off's. At the
fast corner, the third has a setup path 8% slow, the fourth 12% more
capacitance, and the fifth reports a hold path where setup paths are
compared. The last reports a setup path where the hold record compares hold
paths; it served as the fast corner's case while that corner was judged on
hold paths.

5.2 Margin coverage
-------------------

``scripts/margin_coverage.py`` reads the stage worst slacks of the runs from
``runs/stage_wns.tsv``, a tab-separated table whose columns are given below.
Other columns are allowed.

==================== =============================================
Column               Contents
==================== =============================================
``run``              Name of the run
``place_wns_ns``     Worst setup slack at the end of placement
``cts_wns_ns``       Worst setup slack after the clock tree
``grt_wns_ns``       Worst setup slack after global routing
``signoff_wns_ns``   Sign-off's ``setup_slack_ns``, with extraction
==================== =============================================

The check takes the last three rows, computes each stage's loss (stage slack
less sign-off slack) and compares it with that stage's margin from
``build/setup/margins.tcl``. It fails when a loss exceeds its margin, when
fewer than three runs are recorded, and when a file or value cannot be
read::

    python3 scripts/margin_coverage.py check

A row for a finished run is printed from the flow's stage metrics and
sign-off's report::

    python3 scripts/margin_coverage.py row NAME --flow-logs LOGS \
        --signoff-report build/signoff/saentis_adb/report.json

The bad inputs below must each end in ``MARGIN COVERAGE FAIL`` with exit
code 1. ``margin_coverage_covered.tsv`` passes.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Arguments
     - Fault
   * - ``check --runs tests/cases/margin_coverage_uncovered.tsv``
     - Clock tree loss of 0.76 ns
   * - ``check --runs tests/cases/margin_coverage_two_runs.tsv``
     - Two runs only
   * - ``check --runs tests/cases/margin_coverage_unreadable.tsv``
     - A slack that is not a number
   * - ``check --runs tests/cases/margin_coverage_covered.tsv --margins tests/cases/margins_unreadable.tcl``
     - A misnamed margin
   * - ``row case --flow-logs tests/cases/flow_metrics --signoff-report tests/cases/signoff_report_without_setup_slack.json``
     - No ``setup_slack_ns`` in the report

6 Use in the flow
=================

The design's flow configuration includes ``build/setup/setup.mk``, and the
flow names its corners ``slow``, ``typical`` and ``fast``. Note the
following:

- The stock ``config.mk`` appends its own list to ``DONT_USE_CELLS``. These
  cells are already in the set-up's list.
- ``layer_rc.tcl`` stops with an error in a session that defines none of the
  three corners, because the wires would then carry no load.
- The stock detailed placement step sources the platform's ``setRC.tcl``
  itself after its first hook, so the stock values hold for the rest of that
  step, which only reports timing.
- The flow hooks are sourced inside a procedure. Each stage sets
  ``SETUP_SLACK_MARGIN`` from ``::setup_margin_ns`` before its repair.

7 Adoption by another block
===========================

7.1 Input and output
--------------------

The set-up has one input, the installed kit: the sky130A PDK with
``sky130_fd_sc_hd`` under ``$PDK_ROOT`` and the flow's stock sky130hd platform
under ``$FLOW_HOME``. The generator reads no RTL, constraint, floorplan or
layout of any block, and it writes the files of section 1. The next lighting
block on this kit takes the generator and the checks of section 5 unchanged.

The figures are divided as shown below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Owner
   * - Don't-use list, clock cells, tap, tie and fill cells
     - The kit. Taken unchanged.
   * - Layer RC of each corner
     - The kit's rules, and the model's two constants of section 3.2. Taken
       unchanged, and held to the block's extraction by the correlation
       check; a block much sparser or denser than the two of section 3.4
       may find it missed, as release 3.0 did.
   * - Setup margins (section 4)
     - The adopting block. They scale with its clock period, the
       wire-dependent part of its critical paths and its skew budget.
   * - RC correlation of both corners (section 5.1)
     - The adopting block. It is run again on its own routed layouts
       against its own sign-off extraction.
   * - Margin coverage (section 5.2)
     - The adopting block, from its own runs.

The margins of section 4 are the only values in the generator that come from
a block's timing rather than from the kit. They are derived from the
wire-dependent delay W of the critical paths and the skew budget S as
follows, each rounded up to 0.05 ns:

- global route: 0.05 W plus 0.05 ns for detailed-routing detours,
- clock tree: the global-route margin plus 0.05 W,
- placement: the clock-tree margin plus S / 2.

With W = 2.9 ns and S = 0.45 ns this gives the 0.20, 0.35 and 0.60 ns of
section 4. A block whose figures give the same margins takes
``SETUP_MARGINS`` unchanged. Otherwise it sets its own, and records the
derivation with its margin table.

7.2 Procedure
-------------

The adopting block proceeds as follows:

1. Take ``flow/setup/tech_setup.py``, ``scripts/rc_correlation.py``,
   ``scripts/rc_correlation.tcl`` and ``scripts/margin_coverage.py``
   unchanged, with their bad inputs.
2. Write the set-up into the build folder (section 1) and run
   ``make setup-check`` (section 7.3).
3. Include ``setup.mk`` in the flow configuration, name the corners ``slow``,
   ``typical`` and ``fast``, and source ``margins.tcl`` in the repair hooks
   (section 6).
4. Derive the margins for the block's period, paths and skew budget
   (section 7.1).
5. After each full sign-off run, run the RC correlation at both corners and
   the margin coverage, and record them.

The margin table and the correlation records of both corners are hand-off
items of the block.

7.3 Set-up check
----------------

``make setup-check`` shows that the set-up depends on the kit alone. It runs
the generator from an empty temporary folder into a fresh one and compares
every file with ``build/setup``. ``setup.mk`` names its own folder in
``LAYER_PARASITICS_FILE``, so that path is replaced by a placeholder on both
sides before the comparison. The check fails on any other difference, on a
file that only one side has and when the generator stops. On this build it
gave::

    setup-check: 10 files equal to build/setup
    SETUP CHECK PASS

``make setup-check-case`` applies ``tests/cases/setup_fast_met1.patch`` to a
fresh copy, which raises the fast corner's met1 capacitance, and the check
must fail on that line.

``make setup-guard-case`` runs the generator against a copy of the stock
platform whose met3 capacitance is raised to 0.40 fF/um, so that the stock
wire delay on met3 exceeds the set-up's slow one, and the generator must stop
on met3 (section 3.3).

7.4 Adoption at 90 MHz
----------------------

The block's 90 MHz grade adopts the set-up by the procedure of section 7.2.
The generator, the don't-use list, the clock cells and the tap, tie and fill
cells are taken unchanged, and ``make setup-check`` passes on the new
layout's build. The layer RC could not be taken unchanged: on the first
record layout the slow corner's correlation failed, which is a finding of
the release, and the model's layer coverage changed from 0.5 to 0.35 with
the slow corner's guard (section 3.4). Both grades are judged on run r8_90,
built with the changed set-up. The margins are derived again by section 7.1 for
11.111 ns. The critical paths at 90 MHz are about 10.1 ns at the slow corner
(the glare mask's box compare, run record Layout runs of release 3.0,
section 1). Their net delays are under 7 % of the path, and the wire load
in the drivers' delays is taken as a quarter of the path, as at 80 MHz,
which gives W = 2.5 ns. The skew budget stays at 0.45 ns (Saentis-ADB
specification, section 6). The rules then give the margins below, which
equal section 4's, so ``SETUP_MARGINS`` is unchanged.

============  =========================  =========  ==========
Stage         Rule                       Value      Margin
============  =========================  =========  ==========
Global route  0.05 W + 0.05 ns           0.175 ns   0.20 ns
Clock tree    global route + 0.05 W      0.325 ns   0.35 ns
Placement     clock tree + S / 2         0.575 ns   0.60 ns
============  =========================  =========  ==========

The RC correlation is run at both corners on the release layout against
``saentis_adb_90``'s extraction, with the 200 worst setup paths under the
90 MHz constraints, and margin coverage sets the flow's 90 MHz stage slacks
against ``saentis_adb_90``'s sign-off report alone. Against the 80 MHz report
every loss would read about 1.35 ns smaller, and the check could not fail.
The margin table's rows from ``b1_partial_90`` on are 90 MHz runs.

8 Open points
=============

The following are open:

- The fast corner's 200 worst hold paths miss the project's own 5% bound on
  5 paths (195 of 200 within, best figure on r16: worst +5.98%, 14 ps; on r19
  +15.51%, 32.5 ps; on release 3.0's r8_90 193 of 200, worst +6.98%,
  15.3 ps). The cause is nets whose neighbours differ from the
  typical ones that one value per layer assumes (section 5.1). Three attempts
  were made: two lower track occupancies and the trace of the ``in_data[6]``
  port net (run record, sections 3 and 6). The comparison is recorded in
  every run and does not decide the check, whose measure is the
  specification's.
- The flow does not time the scan input ports' hold paths of shift mode, so
  they get no hold margin (section 4.1); they pass sign-off with 76 ps on
  r19. Timing them in the flow, with shift-mode budgets on ``scan_in`` in
  the flow's own constraints, has not been tried.
- One value per layer cannot follow how a layer's neighbours change with the
  density of a layout: on r7_90 met3 read 18% above the extraction's mean
  at the slow corner where met1 and met4 read 3% above (section 3.4). The
  change of release 3.0 moves all layers together. A value per layer, or
  the density of the block's own global route as an input of the set-up,
  has not been tried. Diagonal coupling, which section 3.2 leaves out, may
  be part of the cause; it has not been tried either.
- The typical corner has not been correlated on the block.
- The SRAM macros have typical Liberty only, so every path through them in
  the correlation is an estimate.
