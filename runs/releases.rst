..
   ---------------------------------------------------------------------------
   releases.rst  Releases of the block and the runs that judged them
   ---------------------------------------------------------------------------

========
Releases
========

Each release is made by ``make release`` from a clean clone of its release commit, with an empty build folder, on
eight threads. The run builds the layout from synthesis to GDS, runs the sign-off command with the release bars
(which compare the figures with ``runs/signoff.csv``) and then the project's own checks. A release is signed off
only when the sign-off command gives SIGNOFF PASS and every own check passes in the same run. From release 2.1 the
own checks are those of the specification's targets; the plan's clock budgets are judged and reported in the same
run and listed in ``signoff/pending`` when missed, but do not by themselves withhold sign-off. The release commit
carries an annotated tag ``vX.Y``; this table is the record that a clone without tags still shows.

=======  ========  ====================================  ===========================  ==================  ==========
Release  Commit    Run                                   Sign-off command             Own checks          Signed off
=======  ========  ====================================  ===========================  ==================  ==========
1.0      719e0c3   release run of layout r19             SIGNOFF PASS, 31 passed      7 passed, 1 failed  no
                   (Clean sign-off and release of
                   layout r19)
1.1      cd4bfbd   release run of layout r19 again       SIGNOFF PASS, 31 passed      8 passed, 0 failed  yes
                   (Layer RC against sign-off
                   extraction at both corners,
                   section 8)
1.2      6f76a41   release run of ECO 1 on the layout    SIGNOFF PASS, 32 passed      8 passed, 0 failed  yes
                   of r19 (ECO 1 on the release 1.1
                   layout, section 7)
2.0      7b5ba04   release run of layout r25 (Release    SIGNOFF PASS, 31 passed      8 passed, 2 failed  no
                   2.0 against release 1.2)
2.1      185670a   release run of layout r27 (Release    SIGNOFF PASS, 31 passed      9 passed, 0 failed  yes
                   2.1 against release 2.0)                                           (budgets: 1 met,
                                                                                      1 missed)
2.2      8def85b   release run of ECO 2 on the layout    SIGNOFF PASS, 32 passed      10 passed, 0        yes
                   of r27 (ECO 2 on the release 2.1                                   failed (budgets: 1
                   layout, section 7)                                                 met, 1 missed)
3.0      ceef96f   release run of layout r8_90 at 90     SIGNOFF PASS, 31 passed on   12 passed, 0        yes
                   and 80 MHz (Layout runs of release    ``saentis_adb_90`` and on    failed (budgets: 1
                   3.0, section 6)                       ``saentis_adb``              met, 1 missed)
=======  ========  ====================================  ===========================  ==================  ==========

Release 1.2 is ECO 1 on the release 1.1 layout, judged by the configuration ``saentis_adb_eco1``. Its record run
(commit e754368) wrote that configuration's rows of ``runs/signoff.csv`` and gave SIGNOFF PASS with every own check
passing. Its release run, ``make release`` from a clean clone of 6f76a41 on 2026-12-21, rebuilt the release 1.1
layout to r19's final DEF, ran ECO 1, and compared the figures with those rows (record, 22 of 22 items passed). It
gave ``SIGNOFF PASS saentis_adb_eco1: 32 passed; not applicable: rebuilt, levels`` and ``own checks: 8 passed, 0
failed``. The tag v1.2 is on 6f76a41. Release 1.1 keeps its verdict and stays buildable from cd4bfbd.

Release 2.0 is a new layout of release 1.2's function, laid out as run r25. Its record run (commit 1beb0d7) wrote the
rows of ``saentis_adb`` in ``runs/signoff.csv`` and gave ``SIGNOFF PASS saentis_adb: 30 passed`` with both power goals
met. Its release run, ``make release`` from a clean clone of 7b5ba04 with an empty build folder on eight threads on
2026-12-21 (57 minutes), built a final DEF equal byte for byte to the record run's and gave ``SIGNOFF PASS
saentis_adb: 31 passed; not applicable: frozen, rebuilt, levels``, its record check passing 22 of 22 items, and ``own
checks: 8 passed, 2 failed``. The two failures are the own checks ``insertion-budget`` (3.400 ns against the plan's
3.2 ns) and ``rc-correlation`` (199 of the fast corner's 200 worst setup paths within 5 %), both listed in
``signoff/pending``, so release 2.0 is not signed off on them. The tag v2.0 is on 7b5ba04.

Release 2.1 is a new layout of release 2.0's function, laid out as run r27, with the SRAM data registers at their
pins, far-tap repeaters, release 2.0's spare sites and the last hold repair on the routed layout. Its record run
(commit 0641c44) wrote the rows of ``saentis_adb`` in ``runs/signoff.csv`` and ended ``SIGNOFF FAIL`` on the faults
group alone, whose margin coverage faults judged a stage table without a third run of the routed hold stage; the
table and one fault's message were corrected, and the faults group then passed on the same layout (Layout runs of
release 2.1, section 4). Its release run, ``make release`` from a clean clone of 185670a with an empty build folder
on eight threads on 2026-12-21 (43 minutes), built a final DEF equal byte for byte to the record run's and gave
``SIGNOFF PASS saentis_adb: 31 passed; not applicable: frozen, rebuilt, levels``, its record check passing 22 of 22
items and its faults 22 of 22, then ``own checks of the specification's targets: 9 passed, 0 failed`` and ``plan's
budgets: 1 met, 1 missed``. The missed budget is ``insertion-budget`` (3.302 ns against the plan's 3.2 ns, the 3.5 ns
limit met), listed in ``signoff/pending``. Release 2.1 is signed off. The tag v2.1 is on 185670a.

Release 2.2 is ECO 2 on the release 2.1 layout, a metal-only change on its spare cells, judged by the configuration
``saentis_adb_eco2``. Its record run (commit 0fc19d1) wrote that configuration's rows of ``runs/signoff.csv`` and gave
SIGNOFF PASS with every own check of the specification's targets passing. Its release run, ``make release`` from a
clean clone of 8def85b with an empty build folder on eight threads on 2026-12-22 (50 minutes), rebuilt r27's
final DEF byte for byte, ran ECO 2 to a final DEF equal byte for byte to the record run's, and gave ``SIGNOFF PASS
saentis_adb_eco2: 32 passed; not applicable: rebuilt, levels``, its record check passing 22 of 22 items and its
faults 24 of 24, then ``own checks of the specification's targets: 10 passed, 0 failed`` and ``plan's budgets: 1 met,
1 missed``. The missed budget is ``insertion-budget`` (3.302 ns, as in release 2.1), listed in ``signoff/pending``.
Release 2.2 is signed off. The tag v2.2 is on 8def85b. Release 2.1 keeps its verdict and stays buildable from 185670a
and, on any later commit, by ``make signoff-base``. Beside the new lock, ``signoff lock`` on 185670a fails, because the
lock gained ``signoff/saentis_adb_eco2.limits.toml``, which that commit does not hold; its full run was not repeated.


Release 3.0 is a new layout of release 2.2's function with ECO 2 in the RTL, laid out as run r8_90 and closed at
90 MHz, signed off by two configurations on the one layout: ``saentis_adb_90`` at 90 MHz and ``saentis_adb`` at the
specification's 80 MHz. Its record run (commit ec5e0ed) wrote both configurations' rows of ``runs/signoff.csv``
(``ee844ab``) and gave SIGNOFF PASS on both with every own check of the specification's targets passing. Its release
run, ``make release THREADS=8`` pinned to cores 7 to 14, from a clean clone of ceef96f with an empty build folder on
2026-12-22 (64 minutes), built a final DEF equal byte for byte to the record run's and gave ``SIGNOFF PASS
saentis_adb_90: 31 passed; not applicable: frozen, rebuilt, levels`` and ``SIGNOFF PASS saentis_adb: 31 passed; not
applicable: frozen, rebuilt, levels``, each with its record check passing 22 of 22 items, faults 26 of 26 and goals 6
of 6, then ``own checks of the specification's targets: 12 passed, 0 failed`` and ``plan's budgets: 1 met, 1
missed``. The missed budget is ``insertion-budget`` (3.218 ns against the plan's 3.2 ns, the 3.5 ns limit met), listed
in ``signoff/pending``. Release 3.0 is signed off at both grades. The tag v3.0 is on ceef96f. Release 2.2 keeps its
verdict and stays buildable from 8def85b; its layout was rebuilt from that commit in the same session for the set-up's
correlation check (Technology set-up for sky130hd, section 3.4). The limits of both configurations now plan 37,000
cells, where ceef96f holds 74,000, so ``signoff lock`` on ceef96f fails on the two limits files alone; the synthesized
netlist and the final DEF are unchanged, and the size check against the 37,000 cells passes on both configurations
(Layout runs of release 3.0, section 7).

From release 2.0 the RTL and the bench hold ECO 1, and the checked-in lock holds that folded design. Release 1.2
keeps its verdict and stays buildable: ``make release`` from a clean clone of 6f76a41 (tag v1.2) builds it as before.
Beside the new lock its run fails the lock check alone, because rtl/ and the bench of that commit are release 1.1's
and ECO 1 is a patch there, so the lock finds two RTL files and the bench changed.

Release 1.0's failed own check was ``rc-correlation``: the fast corner was then judged on its 200 worst hold paths
with a 5% bound on each, which 5 paths missed. From release 1.1 the check judges the specification's measure, the
200 worst setup paths and total capacitance at both corners, and records the hold paths (Layer RC against sign-off
extraction at both corners, section 7).

Release 1.2 as its README gave it
=================================

The README of release 1.2 opened with ECO 1 and listed what stayed open; from release 2.0 that history stands here,
and the README describes the current release alone. Release 1.2 is release 1.1 with ECO 1, a functional ECO on the
routed release 1.1 layout: after a fabric reset given in test mode with ``fabric_clk`` stopped, ``in_ready`` rises on
its own once ``fabric_rst_n`` is high, ``test_mode`` is low and both clocks run, within the bound of the interface
datasheet, section 6, and with ``core_clk`` stopped as well no stale ingress word is executed and no stale response is
sent (design review, section 1.4, rows M2 and E4). ECO 1 added 108 cells, removed 124 and rerouted 398 nets, with no
other cell moved or resized and met5 with via4 untouched (ECO 1 on the release 1.1 layout). At release 1.2 these items
were open:

- ECO 1 was all-layer: the layout held no spare cells, so no metal-only change was possible. Release 2.0 places them.
- A core reset given with ``fabric_clk`` stopped is not seen by the fabric side (design review, row H1). Still open.
- When ``test_mode`` falls just after ``fabric_rst_n`` rises, the reset synchronizer gives one more cycle of fabric
  reset (row H8). Still open; the ``in_ready`` bound holds.
- In function mode ``in_ready`` rises three ``fabric_clk`` edges later after a fabric reset than in release 1.1 (row
  H7). Still so; the datasheet bounds only the falls.
- Mutants: 28 of 30 caught; the survivors were ``u_ingress_fifo.write_gray`` never reset and the term
  ``!core_ready_seen`` of the response read clear. Both still survive on the locked bench.
- The fast corner's 200 worst hold paths missed the project's own 5 % bound on 5 paths in release 1.1 (recorded in
  every run).
- The flow's hold repair did not see shift mode's scan input paths, which held sign-off's worst hold path
  (+0.076 ns, ``scan_in[5]``, shift mode, ``ff_n40C_1v95``). Release 2.0 repairs both modes.
- The core insertion delay (3.358 ns, 3.457 ns with sign-off's extraction) met its 3.5 ns limit but not the plan's
  3.2 ns budget. Release 2.0 still misses the budget.
- The SRAM macros have a typical view only, so timing through them, their power and the drop are estimates. Density
  decks were not run.

The picture of release 1.2's layout, drawn from the ECO's final DEF of its record run by ``make picture``, is
``doc/images/saentis_adb_eco1.png``.

Release 2.0 as its README gave it
=================================

Release 2.0 was a new layout revision of release 1.2's function, with ECO 1 folded into the RTL and the bench, a
core clock tree built anew for power, 118 clusters of spare cells and hold repaired for shift mode's paths too. Its
release run gave SIGNOFF PASS with 8 of its 10 own checks passing. It was not signed off on two own checks:

- ``insertion-budget``: the core's latest sink at 3.400 ns against the plan's 3.2 ns budget. Release 2.1 brings it
  to 3.302 ns and reports the plan's budgets apart from the specification's targets.
- ``rc-correlation``: one of the fast corner's 200 worst setup paths, bank 5's SRAM read path of 0.669 ns, read
  +5.23 % under the set-up's layer RC. Closed in release 2.1, which places the capture flops at their pins.

It also left open the hold loss of 0.087 ns from global routing to sign-off, after the routed clock balancing, and
the routed balancing had no review of its own; release 2.1 closes both. Its picture, drawn from the final DEF of
its record run, is ``doc/images/saentis_adb_r25.png``.

Release 2.1 as its README gave it
=================================

The README of release 2.1 gave the release and what stayed open as below; from release 2.2 that history stands here,
and the README describes the current release alone. Its picture, drawn from the final DEF of its record run, is
``doc/images/saentis_adb_r27.png``.

Release 2.1 is a new layout revision of release 2.0's function; the RTL, bench and model are unchanged. Every SRAM
read data capture flop now stands beside its pin, as the specification registers read data at once, and each port 0
write data register beside its pin too; far clock taps get a repeater; the last hold repair runs on the routed
layout after the routed clock balancing; and the spare cells keep release 2.0's sites. The layout document gives the
changes (sections 2.1, 2.2, 3.1 and 4.1), the run records Layout runs of release 2.1 and Layer RC of release 2.1 the
runs and traces behind them, and the run record Release 2.1 against release 2.0 the before-and-after table.

Release 2.1 is signed off: SIGNOFF PASS with the release bars and every own check of the specification's targets
passing in its release run. The plan's insertion budget is missed and listed below. The run is recorded in the run
records Releases and Release 2.1 against release 2.0.

Closed in release 2.1:

- The fast corner's RC correlation: release 2.0's failing SRAM read path had its capture flop 146 um from its pin,
  with a repair buffer between, on two lone wires that the layer RC reads 42 to 45 % high, at the SRAM's most
  load-sensitive output. With the flop at its pin the path is 0.14 ns shorter and within 0.49 %; the set-up is
  unchanged.
- Hold after the last change to the clock tree: the routed hold stage repairs and reports both modes after the
  balancing, and sign-off's +0.105 ns is 8 ps under its report, against the set-up's routed hold margin of 0.05 ns.
  Release 2.0's 0.087 ns loss was 67 ps of launch clocks made earlier by the balancing and 20 ps of detailed routing.
- The review of the routed balancing, the routed hold stage and the register placement (design review, section 1.6).

Open:

- The plan's insertion budget (signoff/pending): the latest core sink comes at 3.302 ns against 3.2 ns, set by seven
  cell stages of 0.28 to 0.55 ns; the specification's 3.5 ns limit holds. No further attempt was made.
- Design review rows R1 and R5: the routed balancing takes trims out without looking at hold or at the fast corner;
  the routed hold stage restores hold, and the fast corner's core sinks spread 0.205 ns.
- Design review row R11: the far-tap repeaters hold both ends of the core sink range, and the skew is 11 ps inside
  its 0.45 ns budget.
- Design review row R3: the flow does not time the scan outputs in shift mode; sign-off gives them +0.395 ns or more.
- The global route ends with one or two tracks over at the east P0 gap's inner end, beside the port 0 pins of banks 5
  and 6, which the kept 80 um gap causes; detailed routing is clean.
- A core reset given with ``fabric_clk`` stopped is not seen by the fabric side, so the core can replay ingress words
  and the fabric side can resend answers (design review, row H1). The interface datasheet, section 6.4, requires
  ``fabric_clk`` to run during a core reset. The spare cells beside ``u_ingress_control`` and ``u_response_control`` are
  kept for its fix, which is not made.
- When ``test_mode`` falls just after ``fabric_rst_n`` rises, the reset synchronizer gives one more cycle of fabric reset
  (row H8); in function mode ``in_ready`` rises three ``fabric_clk`` edges later after a fabric reset than in release 1.1
  (row H7). The datasheet's bounds hold.
- Mutants: 28 of 30 caught. ``u_ingress_fifo.write_gray`` never reset is hidden by the other domain's clear, and the
  term ``!core_ready_seen`` of the response read clear matters only when the two synchronizers resolve one edge apart.
  ``make sync-skew`` (in CI) fails without that term on a patched copy of the bench, but the locked bench cannot take a
  new test, so both still survive there.
- The fast corner's 200 worst hold paths, which the RC correlation records beyond the specification's measure, have
  199 within the project's own 5 % bound (worst +6.67 %, 20 ps on a 0.300 ns chain path).
- The SRAM macros have a typical view only, so timing through them, their power and the drop are estimates. Density
  decks were not run. The fault commands run without CPU pinning.

Releases 2.1 and 2.2 are rebuilt from their own commits, 185670a and 8def85b, with ``make release`` in a clean clone
beside the shared files of their time. Their layout flow reads nothing from the lock, so both build as they did. The
sign-off command's lock group compares the clone with the lock that stands when it runs, and from release 3.0 on
that lock holds release 2.2's patched bench in place of the frozen one and the 90 MHz limits, which neither commit
has. Their lock group passes only against the lock of their time, which is the set of files that each commit holds
under ``signoff/``, ``tb/`` and ``model/``. Release 2.1's own checks run on any later commit up to release 2.2 by
``make signoff-base``, and release 2.2's by ``make signoff`` on 8def85b.


Release 2.2 as its README gave it
=================================

The README of release 2.2 gave the release and what stayed open as below; from release 3.0 that history stands here,
and the README describes the current release alone. Its picture, drawn from the ECO's final DEF of its record run, is
``doc/images/saentis_adb_eco2.png``.

ECO 2 removes design review row H1: a core reset given with ``fabric_clk`` stopped, in either mode, was never seen by
the fabric side, so the core executed ingress words a second time and the fabric side sent replayed answers. A core
flag now crosses in place of the core reset and is set only once the core has seen the fabric side acknowledge it;
every new flop resets to 0. The frozen RTL, bench and layout scripts rebuild release 2.1's layout r27 byte for byte,
``eco/rtl.patch`` and ``eco/tb.patch`` change copies of the RTL and bench, and the ECO is a script on the routed
database: ten spare cells of r27 take the fix, their five flops stitched into chains of their own clocks, and the 30
changed nets are routed on met1 to met3 with every other wire held. No cell is added, removed, resized or moved, and
via4 and met5 are unchanged. The interface datasheet, sections 6 and 6.5, gives the outcome and the new ``in_ready``
bound; the design review, section 1.7, the cases worked through the fix; the run record ECO 2 on the release 2.1
layout the spares, layers and figures.

Release 2.2 is signed off: SIGNOFF PASS with the release bars and every own check of the specification's targets
passing in its release run. The plan's insertion budget is missed as in release 2.1 and listed below. The record and
release runs are in the run records ECO 2 on the release 2.1 layout and Releases. Release 2.1 keeps its verdict and
stays buildable from 185670a.

Closed in release 2.2:

- Design review row H1, with the plan's findings X1 to X4 and the review's rows K1 and K16, two ways in which a stale
  acknowledgement let a core reset through; ``make eco-frozen-case`` shows release 2.1 failing the new test.

Open:

- The plan's insertion budget (signoff/pending): the latest core sink comes at 3.302 ns against 3.2 ns; the
  specification's 3.5 ns limit holds. ECO 2 leaves the clock trees as they were.
- ECO 2 changes li1 and mcon (the vias at the 26 pins that take new nets: cell pins are on li1) and takes four old
  branches off met4 and via3, since four nets lost a pin that they reached on met4; no new wire is drawn above met3.
- Design review row K18: with ``fabric_clk`` slower than the datasheet's clocks and a synchronizer one edge late,
  ``in_ready`` can rise one ``fabric_clk`` edge past the fabric reset's bound, in release 2.1 too. Rows H7 and H8 stay
  as before.
- Design review rows R1, R3, R5 and R11 of release 2.1, and the global route's one or two tracks over at the east P0
  gap's inner end (detailed routing clean).
- Mutants: the two survivors of release 2.1 (``u_ingress_fifo.write_gray`` never reset, the term ``!core_ready_seen``
  of the response read clear); ``make eco-sync-skew`` fails without that term on the patched copy.
- The fast corner's 200 worst hold paths, recorded beyond the specification's measure, and the SRAM macros' typical
  view only; density decks were not run; the fault commands run without CPU pinning.
