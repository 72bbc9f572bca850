..
   ---------------------------------------------------------------------------
   README.rst  Run table and run records of the layout
   ---------------------------------------------------------------------------

===========================
Layout runs
===========================

1 Run table
===========

``runs.csv`` has one row for each run of the layout that decided something.
Its columns are given below.

=====================  ===========================================================
Column                 Contents
=====================  ===========================================================
``run``                Name of the run, used by the records and by
                       ``stage_wns.tsv``
``date``               Day of the run
``commit``             Commit the run started from; ``+wt`` marks changes not yet
                       committed
``stage``              Last stage reached: a global route trial, or the sign-off
                       groups that judged the layout
``wns_ns``             Setup slack at the slow corner: of the placement with
                       ideal clocks for a trial, of sign-off for a layout
``tns_ns``             Total negative setup slack, measured alike
``hold_wns_ns``        Hold slack of sign-off
``overflow_tracks``    Global routing overflow, without repair for a trial and
                       after repair for a layout
``drc_count``          Violations left by detailed routing
``cell_area_um2``      Area of the standard cells and taps, macros and filler
                       cells left out
``utilization_pct``    Cells, taps and macros over the core area
=====================  ===========================================================

An empty field was not measured in that run.

``stage_wns.tsv`` holds the worst setup slack of each stage for the runs
that reached sign-off, which the margin coverage check reads.

2 Records
=========

The records below give the cause, the fix and the figures of the runs that
decided something.

==================================  ==================================================================
Record                              Runs
==================================  ==================================================================
``global_route_overflow.rst``       r01 to r07: P0 gaps, density, edge channels
``clock_tree_builder.rst``          r08: first complete pass, tree builder
``clock_tree_designed.rst``         r09 to r16: designed core clock tree
``signoff_full.rst``                r16: the full sign-off run of layout r16
``rc_correlation_fast.rst``         r16, r19, release 1.1: layer RC against extraction, both corners
``handoff_views_r16.rst``           r16: hand-off SDC, models and abstract
``signoff_r19.rst``                 r17 to r19: clean sign-off and release of layout r19
``eco1.rst``                        ECO 1 on the release 1.1 layout: trial, record and release runs
``baseline_r20.rst``                r20: release 1.1's flow on the folded RTL
``clock_tree_release2.rst``         A to J, r21 to r25: core clock tree of release 2.0
``release2.rst``                    r25 against release 1.2: power, clock cells, timing, area
``releases.rst``                    Releases, their commits, runs and verdicts
``rc_correlation_release21.rst``    r19, r25, r27: SRAM read paths under the layer RC
``layout_release21.rst``            P1 to P5, r26 to r27: macro data registers at their pins, release 2.0's hold loss, routed hold stage
``release21.rst``                   r27 against release 2.0: hold by stage, timing, correlation, clocks, power, area
``eco2.rst``                        ECO 2 on the release 2.1 layout: trial rounds, record run, release 2.1 against 2.2
``release30.rst``                   b1 to r8 (``_90``): path classes at 90 MHz, floorplan, set-up finding, record runs, release 2.2 against 3.0
==================================  ==================================================================
