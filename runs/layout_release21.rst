..
   ---------------------------------------------------------------------------
   layout_release21.rst  Layout runs of release 2.1
   ---------------------------------------------------------------------------

===========================
Layout runs of release 2.1
===========================

1 Macro data registers at their pins
====================================

Release 2.1 keeps release 2.0's RTL, floorplan, pin sides, grid and core
tree, and moves the SRAM read data capture flops to their pins, where the
specification registers read data at once (run record Layer RC of release
2.1, section 5). The runs below tried ways to do that on the release
layout's synthesis, each judged at global routing first. Every run was
built on eight threads pinned to cores 0 to 7, except where noted.

The screening runs are compared below at global routing, after the stage's
repair. Slew figures are the stage's own metric on the global routes at the
slow corner, against the 0.75 ns limit.

====  ================================================  =========  ==========  ==========================
Run   Change                                            Setup      Slew        Result
                                                        (ns)       violations
====  ================================================  =========  ==========  ==========================
r25   Release 2.0: one capture band a port, 24 um deep  +0.624     5, worst    2 tracks over beside bank
                                                                   -0.114 ns   6's port 0 pins
P1    A region a pin, four rows deep                    none       none        stopped: repair put a
                                                                               buffer into a full region
P2    A region a pin, six rows deep                     +0.722     92, worst   nets detoured up to 3 mm
                                                                   -2.106 ns   round the west P0 gap
P3    P2 for port 1, release 2.0's band for port 0      +0.840     82, worst   the same
                                                                   -2.159 ns
P4    No regions: capture cells set at their pins and   +0.548     19, worst   detours up to 2.9 mm in
      held FIRM through global placement                           -0.963 ns   the east P0 gap
P5    P4, with each ``din0`` pin's register set at its  +0.432     8, worst    as r25
      pin as well                                                  -0.118 ns
====  ================================================  =========  ==========  ==========================

P1 first stopped in the tree stage, where the scan enable tree is rebuilt.
Placement repair had put a buffer (``bufbuf_8``) on the ``scan_en`` port's
own net, the rebuild did not see the old tree behind it, and it stopped on a
net name that was still in use. The rebuild now takes such a buffer as a
cell of the old tree (``flow/port_trees.tcl``). P1 then stopped at global
routing: repair put a new buffer into the group of a capture region that
held no room for it.

With a region for each of the 512 pins, global placement treated each as a
placement of its own, and the logic of the spine spread to its west edge:
in the strip beside bank 1 the placed cells rose from 6 to 157 per 50 um of
height. The P0 gaps' mouths then overflowed by 299 tracks before repair, and
global routing took nets of 300 to 500 um round the banks at 2.5 to 3 mm.
P3 showed that port 0's capture cells were not the cause. P4 placed the
capture cells by script instead, before the chains were stitched, and let
placement run without regions, which kept the spine as r25 had it. The
detours that remained ran from the write data registers of the end banks,
which stood in the P0 gaps and whose ``din0`` wires left through the gap
mouths. P5 set those registers at their own pins as well.

2 Release 2.0's hold loss
=========================

Release 2.0's layout (r25) held +0.150 ns of hold at global routing and
+0.063 ns at sign-off in both modes. ``scripts/hold_trace.tcl`` extracted its
routed layout before and after the routed clock balancing at the fast corner
as sign-off does, and listed the 300 worst hold paths of the flow's
constraints with their clock arrivals, run in the layout tool (``LAYOUT_TOOL``
below; the tools record names it)::

    env ... INPUT_DB=route.odb     SDC_FILE=constraints/flow.sdc PATH_COUNT=300 $LAYOUT_TOOL -exit scripts/hold_trace.tcl
    env ... INPUT_DB=clock_eco.odb SDC_FILE=constraints/flow.sdc PATH_COUNT=300 $LAYOUT_TOOL -exit scripts/hold_trace.tcl

The worst slack was +0.130 ns before the balancing and +0.063 ns after it,
as at sign-off. The loss thus divides into 20 ps from the detailed routes and
extraction against the global routes, and 67 ps from the balancing. The
worst paths after the balancing are given below with their change.

=====================================================  ======  ======  =========  ==========
Endpoint                                               Before  After   Launch     Capture
                                                       (ns)    (ns)    clock      clock
=====================================================  ======  ======  =========  ==========
``g_box[5]...atten_odd[7]/SCD``                        0.138   0.063   -0.065 ns  +0.008 ns
``g_box[0]...below[3]/SCD``                            0.142   0.076   -0.065 ns  0.000 ns
``u_divider.row_numerator[80]/SCD``                    0.159   0.081   -0.064 ns  +0.013 ns
``u_divider.corner_numerator[1]/SCD``                  0.149   0.084   -0.065 ns  0.000 ns
``even_fraction_delay[2]/D``                           0.157   0.085   -0.075 ns  -0.002 ns
``g_slot[1].u_row_x.entry[93]/D``                      0.149   0.086   -0.058 ns  +0.005 ns
=====================================================  ======  ======  =========  ==========

On each, the launching flop's clock came 58 to 75 ps earlier, because the
balancing took out the trim ahead of its leaf, and the capturing flop's
clock stayed within 13 ps. The paths are chain connections and row
registers with a data delay of about 0.22 ns. The balancing's guards keep
sinks above its floor and below the tree's latest sink, but they do not
look at the data paths of the flops whose clocks they move.

3 Routed runs
=============

P5 was routed as r26. The routed runs were each judged by a sign-off run of
the parasitics, slack, electrical and clocks groups, ``signoff run ... --only
parasitics,slack,electrical,clocks``, and r26b and r27 also by ``make
rc-correlation`` on that run's parasitics. The table below gives them.

=====  =====================================  ========  ========  ===========  ===============  ===========
Run    Change                                 Setup     Hold      Electrical   RC correlation   Spares
                                              (ns)      (ns)                   slow, fast
=====  =====================================  ========  ========  ===========  ===============  ===========
r26    P5 routed, with the routed hold stage  +0.908    +0.109    2 pins over  not run          116, grid
r26b   Far taps past 1,800 um get a repeater  +0.908    +0.107    pass         200, 200         116, grid
       half way
r27    Release 2.0's spare sites kept         +0.895    +0.105    pass         200, 200         133, kept
=====  =====================================  ========  ========  ===========  ===============  ===========

r26 failed the slew limit at two far taps at the die's north-west corner,
``ctree_tap_4_7`` (0.763 ns) and ``ctree_tap_4_6`` (0.756 ns), 2.2 and 2.4 mm
from the tree's middle. The end banks' port 0 registers, now at their pins,
had drawn these taps there. r26b gives such taps a repeater half way, and
no pin is over.

On r26b the spares followed release 2.0's grid rule over the new register
places and came to 116 clusters, two fewer than release 2.0, with 28 of
release 2.0's clusters more than 60 um from any new one. r27 reads release
2.0's 118 sites from ``flow/spare_sites.tsv`` and fills in 15 clusters where
registers had moved out of reach, 133 in all, 1.70 % of the cell area. Its
global route showed 23 slew violations on detoured global routes in the east
P0 gap (worst 2.24 ns), which repair at global routing did not remove and
detailed routing did not reproduce; sign-off's electrical check passed.

The routed hold stage read, and sign-off's slack run gave, the figures
below at ``ff_n40C_1v95``.

=====  ================  ============  ============  ===========  ====
Run    Before repair     After repair  Hold buffers  Sign-off     Loss
       (ns)              (ns)          added         (ns)         (ps)
=====  ================  ============  ============  ===========  ====
r26    +0.072            +0.112        423           +0.109       3
r26b   +0.067            +0.111        393           +0.107       4
r27    +0.060            +0.113        457           +0.105       8
=====  ================  ============  ============  ===========  ====

Function and shift mode gave the same worst slack on every run. The loss
from the stage to sign-off is what the metal fill and the final report
change, since the stage extracts as sign-off does, and the set-up's routed
hold margin of 0.05 ns covers it (Technology set-up for sky130hd,
section 4.1).

Not checked on these runs: the full sign-off (power, DRC, LVS and the
function checks), the hand-off views and the own checks other than the RC
correlation, which the record run below covers.

4 Record run
============

The record run of r27, ``make signoff SIGNOFF_FLAGS=--record THREADS=8 PIN_CPUS=0-7`` at commit 0641c44, built
nothing again and wrote the rows of ``saentis_adb`` in ``runs/signoff.csv``. Its sign-off ended as follows::

    ERROR faults       17 of 21 items passed, 159 s
            error margin_coverage_uncovered: the command fails without the fault: MARGIN COVERAGE FAIL
    SIGNOFF FAIL saentis_adb (not signed off): 29 passed; failed: faults; not applicable: frozen, rebuilt, levels, record

Every other group passed, power, DRC, LVS, routing and antennas among them. The four margin coverage faults judge
the committed ``runs/stage_wns.tsv``, whose last three runs then included release 2.0's r25 without routed hold
figures, so their clean runs failed; one of them also expected the script's earlier message for an unreadable
value. The own checks gave ``8 passed, 1 failed`` of the specification's targets, margin coverage for the same
table, and the plan's budgets ``1 met, 1 missed`` (insertion 3.302 ns, listed). The table now ends with the record
run's own row, since the margin coverage check adds no row for a run equal to the last, the fault's message was
corrected and a fault for an uncovered routed hold loss added (commit 15603e2); ``signoff run ... --only faults``
on the same layout then passed. The record run's figures are those of release 2.1 in the run record Release 2.1
against release 2.0.

After the record run the capture cells' release was made exact (design review, row R9, commit 64eedd9). Rebuilt from
placement on eight threads, the final DEF came out byte for byte as r27's.

5 Release run
=============

The release run, ``make release THREADS=8 PIN_CPUS=0-7`` from a clean clone of 185670a (tag v2.1) with an empty
build folder, took 43 minutes. It built a final DEF equal byte for byte to r27's and ended as follows::

    PASS  faults       22 of 22 items passed, 154 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS saentis_adb: 31 passed; not applicable: frozen, rebuilt, levels
    own checks of the specification's targets: 9 passed, 0 failed
    plan's budgets: 1 met, 1 missed
    own check insertion-budget: listed in signoff/pending

The RC correlation passed at both corners with the figures of r27, the margin coverage check passed on the routed
hold stage's loss of 8 ps in each mode, and the hand-off models agreed with the block's timing within 9.1 ps. The
fast corner's 200 worst hold paths, recorded without a verdict, had 199 within 5 % (worst +6.67 %, 20 ps).
