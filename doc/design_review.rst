..
   ---------------------------------------------------------------------------
   design_review.rst  Review findings and their coverage
   ---------------------------------------------------------------------------

==========================
Saentis-ADB design review
==========================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases through it: area and pins against the
floorplan, timing budgets across boundaries and corners, the clock and power plans, and the block's own hazards.
Each finding below gives the failing case, its severity, the fix now in the specification, and the bench run or flow
run that covers it. Bench runs are named by their plusargs (``test=NAME``).

1.1 First review
----------------

The findings of the first review are listed below.

=====  ==================================================================  ========  ==============================================================  ===============================
No.    Failing case                                                        Severity  Fix or reason                                                   Covered by
=====  ==================================================================  ========  ==============================================================  ===============================
R1     A host write that waits one cycle on a collision meets the next     serious   Each write is held one cycle before it issues. A fetch that     ``test=host_write``, with the
       fetch of the same word, which is fetched about 14 cycles in a                 meets it waits one cycle and reads the new word. The write      SRAM model's collision check
       row, and that fetch reads undefined data.                                     never waits.                                                    at the macro pins
R2     A core reset after 20 of 64 payload words makes word 31 a header,   serious   ``in_last`` and ``rsp_last`` added. The fabric side discards    ``test=core_reset``
       and reads outstanding at the reset are never answered.                        the cut packet up to ``in_last``. Outstanding reads end early
                                                                                     (second review, case S4).
R3     A core reset 2.5 ns before a host write's edge clears the address   serious   Chip selects, write enable and the port 0 clock-gate enable     ``test=reset_phases`` (reset at
       flops before the chip select, and the data goes into word 0.                  are reset synchronously, the address and data flops have no     varied phases in a write burst,
                                                                                     reset, and the reset is synchronized on assertion (S3).         then full readback)
R4     A commit during frame N followed by writes of set B lets the frame  serious   A commit takes effect at the end of the frame in progress, or   ``test=commit``
       start copy a mix of sets A and B.                                             at once when none runs. Pending-set writes wait meanwhile.
R5     A 64-word readback at 80 MHz into a 50 MHz drain loses the two or   serious   A read is started only against reserved response space.         ``test=read_back``
       three reads in flight when the response FIFO reports full.
R6     Below a port 0 tap there is one clock stage and below a gated       serious   Equal stage count below every tap, clock gates at the leaf      Clock insertion check on runs
       logic tap three, so skew reaches 0.9 to 1.5 ns.                               level, taps of at most about 300 sinks, padded macro taps,      r08 to r19; r19 gives 2.93 to
                                                                                     trimming after the tree, a 3.2 ns insertion budget.             3.36 ns and 0.43 ns of skew
R7     A read that runs past the end of the map is skipped, and the next   minor     Every requested word is answered, zero where out of range,      ``test=errors``
       status word is taken as its first word.                                       and the error flag is set.
R8     The SRAM address and mask pins' 0.04 ns slew limit is met by no     minor     Run-time copy of the view without the limit, a maximum          First placement run and the
       cell at the slow corner, and repair stops on it.                              transition in the SDC, and the pins listed as macro pins.       sign-off electrical check
R9     ``addr1[1:0]`` and ``addr1[8:7]`` lie on the top and bottom edges,  minor     Pin sides corrected, and the first 80 um of each P0 gap and     Floorplan check script and the
       not the right edge.                                                           channel mouth kept open for those nets.                         first global route
R10    The longest read-data and bank-address wires are about 1.8 mm.      minor     Budget raised to 1.8 mm, with a cycle of nothing else.          Placed timing at the slow corner
R11    A stress run with steps of four samples produces no conflict and    minor     Thresholds corrected: conflicts need more than one sample       ``test=stress``
       leaves the stall untested.                                                    vertically or five horizontally.
R12    The distribution cannot be double-buffered, and a reload takes      minor     Distribution writes take effect at once and a frame may mix     Interface datasheet, section
       longer than the gap between frames.                                           old and new words.                                              4.2 and 5.4
R13    FIFO data words through two-flop synchronizers put a storage mux    minor     Data words are read from storage under the synchronized         Sign-off crossings check
       ahead of each first stage.                                                    pointer, as qualified crossings.
R14    Nominal layer RC is about 35% below the maximum rules on met1 and   minor     The set-up takes each corner's layer RC from the rules that     RC correlation record
       met3, which sign-off extracts the slow corner with.                           sign-off extracts it with.
=====  ==================================================================  ========  ==============================================================  ===============================

1.2 Second review
-----------------

A second reading of the plan gave the cases below. Each is answered by a directed run or assertion on the design as
it stands.

=====  ==================================================================  ========  ==============================================================  ===============================
No.    Failing case                                                        Severity  Fix or reason                                                   Covered by
=====  ==================================================================  ========  ==============================================================  ===============================
S1     A pair held in arbitration for a credit, or an odd request          serious   The coming write is compared in every cycle with every request  ``test=host_write`` with
       deferred by a conflict, is granted as the host writes its word,               that could be granted, held and deferred ones included, and a   ``pix_ready`` toggled, and the
       because its comparison was made in the request stage.                         request waits for as long as it matches.                        SRAM model's collision check
S2     A fabric reset that asserts just before a core edge clears the      serious   The core side is cleared by a synchronized copy of the fabric   ``test=fabric_reset``; the
       core-side read pointer while the decoder samples the FIFO, or                 reset that blocks pushes and pops at once, and the Gray         ordering is by construction and
       lets a cleared write pointer reach the core before the flush.                 pointers take one synchronizer stage more than that reset.      is not visible in zero-delay
                                                                                                                                                     simulation
S3     A core reset 0.5 ns before an edge clears the host port's register  serious   The core reset is synchronized on assertion too, so every       ``test=reset_phases`` (readback
       while the macro's control flops still see an active write, so a               flop sees it at the same edge and the macro controls go         after resets at varied phases)
       wrong word is written.                                                        inactive with it.
S4     A core reset cuts a response without ``rsp_last``, and the next     serious   The fabric side counts unfinished reads and, after a core       ``test=core_reset``
       answer is taken as its remaining data.                                        reset, ends each with one zero word with ``rsp_last``.
S5     A word count and ``in_last`` that disagree give the decoder and     serious   ``in_last`` always ends a packet. Missing words are not         ``test=errors``
       the fabric side different packet boundaries.                                  written, extra words are skipped, and both set the error flag.
=====  ==================================================================  ========  ==============================================================  ===============================

1.3 Sign-off findings
---------------------

The cases below came from the sign-off command's mutant check (M1) and from the directed run written for it (M2).

=====  ==================================================================  ========  ==============================================================  ===============================
No.    Failing case                                                        Severity  Fix or reason                                                   Covered by
=====  ==================================================================  ========  ==============================================================  ===============================
M1     A fabric reset in test mode with ``fabric_clk`` stopped clears the  minor     A directed run sends 9 words, then resets the fabric side in    ``test=stopped_clock_reset``,
       fabric side through its asynchronous resets alone. A Gray write               this way. It checks that nothing is replayed, answered or       which sign-off runs after
       pointer without one stays standing, and the core replays the old              flagged, and that the registers and distribution keep their     ``test=test_mode`` in one
       words. No run reached this, so the lost-reset mutant of that                  values.                                                         simulation
       pointer survived.
M2     After that reset the fabric side never sees the core's ready        minor     Specified, the RTL is unchanged. The interface datasheet,       ``test=stopped_clock_reset``
       status fall, so ``in_ready`` stays low until the next fabric reset            section 6, holds a reset for 4 cycles of the slower clock with  prints ``in_ready`` before that
       with the clock running.                                                       both clocks running, and states this outcome for test mode.     reset
                                                                                     The run follows with a reset with the clock running.
=====  ==================================================================  ========  ==============================================================  ===============================

1.4 ECO 1 review of the reset handshake
---------------------------------------

The cases below were worked through the reset handshake of ECO 1 (interface datasheet, section 6.4) edge by
edge, on the patched RTL and on release 1.1.

=====  ==================================================================  ========  ==============================================================  ===============================
No.    Failing case                                                        Severity  Fix or reason                                                   Covered by
=====  ==================================================================  ========  ==============================================================  ===============================
E4     In function mode a fabric reset given with ``fabric_clk`` stopped   serious   ECO 1 requires the outcome of section 6.1 after such a reset    ``test=stopped_clock_reset``,
       has no effect. In test mode with both clocks stopped, the core of             in test mode, with ``core_clk`` running or stopped, and leaves  fault ``eco1_fix_out`` in
       release 1.1 never sees the fabric reset and keeps its FIFO                    function mode unchanged (interface datasheet, section 6.4).     sign-off
       pointers, so it can execute stale ingress words and the fabric
       side can send stale responses.
H1     A core reset alone is given in test mode with ``fabric_clk``        serious   The handshake of ECO 1 is needed in the other direction: a      ``test=core_reset_stopped``
       stopped, after 7 ingress words and 5 response words. The core's               core flag, cleared by the core reset and set once the core has  of ECO 2's patched bench,
       write pointer synchronizer restarts at zero and then sees the                 seen the fabric side's acknowledgement, crossing in place of    fault ``eco2_patch_out`` in
       fabric write pointer of 7, so the core executes all 7 words again,            ``core_reset_n`` through ``u_sync_core_reset``. It is not part  its sign-off
       two register writes among them. Once ``fabric_clk`` runs, the                 of ECO 1. Fixed by ECO 2 (release 2.2), whose review is
       fabric side, which never saw the reset, sends the 5 replayed                  section 1.7. Release 2.1 required ``fabric_clk`` to run
       answers with no request, and 11 undefined words before them if                during a core reset.
       ``core_clk`` ran during the reset. Release 1.1 does the same, as
       does function mode with ``fabric_clk`` stopped.
H2     ``test=stopped_clock_reset`` passes on release 1.1 as well. It      minor     The run now fails unless ``in_ready`` rises within the bound    ``test=stopped_clock_reset``,
       only prints ``in_ready`` before it gives a second fabric reset                of the second table in the interface datasheet, section 6,      cases A and B, and fault
       with the clock running, ``core_clk`` runs throughout, and both                with no further reset, and repeats the reset with ``core_clk``  ``eco1_fix_out`` in sign-off
       FIFOs are empty at the reset.                                                 stopped, with a read waiting for response space and register
                                                                                     writes behind it.
H3     In test mode ``fabric_rst_n`` falls 0.1 ns before a ``core_clk``    minor     The interface datasheet, section 6.4, gives 2 ``core_clk``      none, by construction and not
       edge while ``core_clk`` runs. The first stage of                              rising edges after ``core_clk`` starts, or 3 after the reset    visible in zero-delay
       ``u_sync_fabric_reset`` can resolve to the old value of                       when ``core_clk`` runs during it. The word counts as taken      simulation
       ``settled``, so the core sees the flush after its third edge and              before the reset, so the outcome stands.
       the decoder can take a third ingress word.
H4     Both clocks are stopped while a read of 20 registers waits for      minor     No fix is needed, because the response read side stays cleared  ``test=stopped_clock_reset``,
       response space, with 16 answers in the response FIFO and two                  and ``in_ready`` low until ``core_ready`` is seen high again,   case A (a read stalled at the
       register writes behind the read (write and read pointers 8 and 5              at least 5 ``fabric_clk`` edges after both core pointers        full response FIFO) and case B
       in the ingress FIFO, 19 and 3 in the response FIFO). At the                   reached zero, so no mixed pointer is used.
       restart the core sees the flush after its second edge and the
       zeroed fabric pointers after its third. Its response write pointer
       falls from 19 to 0 in one step, which the fabric side can catch as
       a mix of both.
H5     ``test_mode`` falls while the stage flops of the fabric reset       minor     No fix is needed, because the handshake starts again from       ``test=stopped_clock_reset``,
       synchronizer hold 0 after scan and ``fabric_clk`` is stopped,                 ``settled`` low and, at 80 and 50 MHz, the 4 edges of each      cases with ``test_mode``
       before or after ``fabric_rst_n`` rises. The fabric side is reset              step of the bound in the interface datasheet, section 6, leave  falling before and after the
       again until 2 ``fabric_clk`` edges have passed. The same value on             room for the 2 edges.                                           restart
       the core side gives a core reset, as in release 1.1.
H6     A core reset during the wait, with ``fabric_clk`` stopped in test   minor     No fix is needed, because the core reset clears the core's      none
       mode or while the handshake runs, lets the fabric side see                    FIFO sides and decoder itself, and the fabric side has pushed
       ``core_ready`` low before the core has seen ``settled`` low, so               nothing since its own reset.
       ``settled`` can rise with no flush of the core's FIFO sides.
H7     A fabric reset of 4 ``fabric_clk`` cycles is given in function      minor     No fix is needed, because the interface datasheet, section 6,   ``test=fabric_reset`` for the
       mode during reads and writes. ``in_ready`` rises after the ninth              bounds only the falls, which are unchanged, as are the words    outcome, none for the rise
       ``fabric_clk`` edge after ``fabric_rst_n`` rises, against the                 on ``rsp_data`` after either reset or both.
       sixth in release 1.1. The three edges are the round trip through
       ``settled``.
H8     ``test_mode`` falls 6 ns after ``fabric_rst_n`` rises, with the     minor     No fix in ECO 1, because the synchronizer is release 1.1's and  ``test=stopped_clock_reset``,
       clocks running. The reset synchronizer's multiplexer in                       the case is outside the handshake. The in_ready bound still     case A6
       ``adb_reset_sync`` then selects a stage that still holds the                  holds. The case stays open.
       reset, and the fabric reset pulses low again for one
       ``fabric_clk`` cycle. A word accepted just before the pulse is
       lost.
=====  ==================================================================  ========  ==============================================================  ===============================

ECO 1 (release 1.2) closes row M2 of section 1.3 and row E4. ECO 2 (release 2.2) closes row H1. Row H8 stays open,
and the README lists it.

1.5 Clock tree review of release 2.0
------------------------------------

The cases below were worked through the plan of the core clock tree of release 2.0 (Saentis-ADB layout, sections 3.1
to 3.5) on the tree-stage layout of screening run E, before the release layout was built, and on the sign-off data of
layout run r20. Runs are named as in the run record Core clock tree of release 2.0.

=====  ==================================================================  ========  ==============================================================  ===============================
No.    Failing case                                                        Severity  Fix or reason                                                   Covered by
=====  ==================================================================  ========  ==============================================================  ===============================
T1     At the typical corner on the placement estimate of run E, 697 flop  serious   After balancing, the tree script takes every leaf whose clock   Tree-stage report FLW-0978,
       clock pins on 41 leaves have a slew over sign-off's 150 ps, up to             pins pass 0.22 ns of slew at the slow corner up a size and      sign-off clocks check (clock
       191 ps at ``g_slot[2].u_row_y.entry[246]`` (a ``clkbuf_1`` trim,              reports what is left (run J: 54 leaves taken up, none left      pin slew at tt_025C_1v80)
       then a gate copy, then a ``clkbuf_4`` leaf of 5 flops). 35 of them            over).
       are ``clkbuf_8`` leaves of 16 to 20 flops.
T2     Run E reads 3.259 ns and 0.414 ns at the tree stage against the     serious   Run E is not the release tree. The offsets are read again on    ``make check_clock
       screening bars of 3.193 and 0.394 ns, and r20's offsets do not                the routed release layout against its tree stage and written    CLOCK_STAGE=cts``, ``make
       carry over: on r20 each sink moved by -0.282 to +0.084 ns from the            into the run record, and the budgets are judged on the release  clock-latency``, ``make
       tree stage to sign-off, and +0.007 ns is a difference of maxima on            layout by ``make insertion-budget`` and ``make skew-budget``.   insertion-budget`` and ``make
       different pins. Run E also has branch kinds that r20 lacked (far                                                                              skew-budget`` on the release
       taps on long top-level wires, gate copies with leaves below them,                                                                             layout
       downsized clusters).
T3     An enable timed with ideal clocks before the tree at 1.15 ns may    moderate  The threshold is raised to 1.65 ns, and the report after        Tree-stage report FLW-0976 and
       lose up to 1.268 ns at the slow corner once the tree is built (a              repair warns (FLW-0977) when a gate at the cluster stage keeps  warning FLW-0977
       copy of ``g_slot[0].u_row_y``), since a port's input delay then               less than 0.35 ns.
       counts from the reference flop (3.228 ns) while the copy sees its
       clock at 2.193 ns, and the derates take 0.27 ns of that. A gate
       admitted at 1.15 ns with such a loss ends at -0.12 ns.
T4     The gates that open once per committed frame keep their margin:     minor     No change to the gates. The report groups copies by the gate    Tree-stage report FLW-0976,
       after the tree the worst copy of ``u_cg_active_h`` has 2.137 ns               they were made from, since repair split ``copy_now`` into 14    sign-off setup at ss_100C_1v60
       and the worst ``u_cg_active_box`` copy 2.148 ns, both on the path             nets for the 30 copies of ``u_cg_active_h`` and a report by
       from ``pix_ready`` through ``frame_end`` and ``copy_now``. The                enable net missed them.
       stall-following gates have 4.108 ns or more.
T5     At the fast corner after the tree, hold on the flow's constraints   minor     No change to the tree. Repair at global routing holds the same  Sign-off hold at ff_n40C_1v95
       (chain paths included) is 0.139 ns at worst, between gate copies              margin again.                                                   in both modes
       at 1.045 and 1.116 ns, and 68 endpoints lie under the 0.15 ns
       margin, none negative.
T6     In shift mode every gate is open through its test enable, and a     minor     No change. The flow's constraints leave the scan enable free,   Sign-off hold in shift mode at
       copy's delay from clock to gated clock is that of function mode,              so repair covers the chain paths of both modes.                 ff_n40C_1v95
       so chain paths between gated and ungated neighbours see the same
       latencies. Hold at the fast corner in shift mode is 0.139 ns, and
       clock slew at the slow corner at most 0.327 ns.
T7     The port 0 gates drive ``clk0`` alone and reach it at 3.218 to      minor     No change, since both macro pins lie within the flops' spread   Sign-off timing at ss_100C_1v60
       3.380 ns at the slow corner, and ``clk1`` at 3.186 to 3.322 ns,               at both corners.                                                and ff_n40C_1v95
       inside the flops' 2.987 to 3.422 ns. Hold into the SRAM is 0.171
       ns at the fast corner, setup from it 3.944 ns at the slow corner.
T8     The workload holds ``pix_ready`` at 1, so ``u_cg_held``,            moderate  The gates stay, since a copy (11.5 uW) costs less than the      ``make clock-power-screen``,
       ``u_cg_request``, the 11 ``u_cg_box`` gates and ``u_cg_stepper``              ``clkbuf_16`` cluster it replaces (33.6 uW). The block goal's   sign-off ``clock_power_mw`` and
       stay open, and their 103 copies cost 1.189 mW with no saving. The             allowance of 1.0 mW covers the spares' 0.67 mW.                 ``power_mw``
       spare cells take 0.669 mW (0.490 mW in 124 free-running flops),
       not the 0.3 mW that r20's mean flop power gave.
T9     Run E has 1,453 ``clkbuf_1`` trims (3.33 mW) against r20's 1,211    minor     The plan no longer claims fewer trims at the tree stage. The    Tree-stage report FLW-0975,
       (3.08 mW), and each macro branch carries one to three.                        balancing report gives their count. After routing, the routed   routed balancing report
                                                                                     balancing takes out those that the routes made needless (569    FLW-0993 and sign-off
                                                                                     of 1,490 in r25).                                               ``clock_power_mw`` in r25
=====  ==================================================================  ========  ==============================================================  ===============================

Rows T1, T3 and T4 changed the tree script before the release layout was built. Row T2 holds for the release tree as
well, so its budgets are judged on the release layout and not on screening offsets. The routed balancing stage
(Saentis-ADB layout, section 3.2) was added after this review, once the first routing of the release tree (r21) showed
the spread of row T2, and it had no review of its own. The cases it raises are covered by sign-off of run r25 alone:
hold at the fast corner after trims are taken out (+0.063 ns in both modes, against +0.122 ns in r21), the slew of the
inputs that it routes again, and the clock checks.

1.6 Review of the routed balancing, the routed hold repair and the read data placement
--------------------------------------------------------------------------------------

The cases below were worked through the routed clock balancing (``flow/clock_eco.tcl``, Saentis-ADB layout, section
3.2), the routed hold repair (``flow/hold_eco.tcl`` and ``flow/hold_report.tcl``) and the placement of the macro
data registers (``flow/capture_place.tcl``, with the kept spare sites and the far tap repeaters), on layout r27, the
candidate release layout, with release 2.0's layout r25 for comparison. Timing was read in one-corner sessions on
each stage's database, on the route stage extracted as the hold stage extracts, on the balancing and hold stages
with that stage's own parasitics, and on the final layout with the parasitics of sign-off's partial run on r27. Fast
corner clock arrivals are early arrivals with the constraints' derates, and slow corner arrivals are taken without
derates, as the budget checks take them. Runs are named as in the run record Layout runs of release 2.1.

=====  ==================================================================  ========  ==============================================================  ===============================
No.    Failing case                                                        Severity  Fix or reason                                                   Covered by
=====  ==================================================================  ========  ==============================================================  ===============================
R1     A trim taken out ahead of a launching flop shortens every hold      moderate  No change to the balancing in this release. The routed hold     Hold stage report, sign-off
       path that the flop starts. The balancing took out 641 of the 1,502            stage after it is the repair for what it takes, and it holds    hold at ``ff_n40C_1v95`` in
       trims of the tree stage and took 108 taps and clusters a size                 the flow's margin: sign-off gives +0.105 ns in both modes, 8    both modes, ``make
       down, with no look at hold. On the extraction of the hold stage at            ps under the stage (run record Layout runs of release 2.1,      margin-coverage``
       the fast corner it took the worst hold from +0.117 to +0.060 ns,              section 3). A balancing that keeps trims for hold keeps their
       and the endpoints under 0.15 ns from 95 to 519. The hold stage                clock power against the 35.0 mW goal and was not screened.
       catches such losses in both modes, since the flow's constraints               Listed as open.
       time the D and SCD pins alike. ``storage[12][26]/SCD``, the worst
       after the balancing (+0.134 ns before it, +0.060 ns after), got
       buffers and reads +0.160 ns at sign-off. It catches them only down
       to its 0.05 ns margin, though. All twelve worst hold paths at
       sign-off (+0.105 to +0.120 ns, eleven of them chain paths) launch
       from a flop whose trim was taken out, its clock 38 to 67 ps
       earlier, and eight of them end below a tap taken from
       ``clkbuf_16`` to ``clkbuf_8``, up to 12 ps later. The worst,
       ``entry[101]`` to ``write_data_q[19]/SCD``, went from +0.175 to
       +0.112 ns in the balancing and was left by the hold stage.
R2     The hold stage found no path under its 0.05 ns margin (worst        minor     No change to the repair. The layout document states that the    Hold stage log, ``make
       +0.060 ns), yet inserted 457 buffers and resized 85 cells, because            routed margin is a floor that the padding exceeds (Saentis-ADB  margin-coverage``
       repair also pads endpoints that it judges to meet hold too                    layout, section 4.1), and the tool notes describe the padding.
       narrowly for coupling and variation (475 endpoints). It picks them            The margin coverage check judges the loss against 0.05 ns.
       by a rule of its own. The 415 endpoints that got a buffer stood at
       +0.060 to +0.160 ns, 365 of them above 0.10 ns, while four near
       +0.112 ns were left, and one of those is the stage's worst
       afterwards (+0.113 ns). 322 of the buffers feed SCD pins. Setup
       stayed at +0.794 ns, no buffer lies on an SRAM read or write data
       path, and the buffers add 1,787 um2. The summary of the stage
       gives the buffer count and reports no violation found, but says
       nothing of the padding, so the result reads as if the margin had
       set it.
R3     Shift mode (``scan_en`` = 1, ``test_mode`` = 1). The balancing      minor     No change. The scan outputs hold +0.395 ns or more at sign-off  Sign-off hold in shift mode at
       times no data path in either mode. It reads the function mode's               in shift mode, where they are timed, and a change of the        ``ff_n40C_1v95``
       constraints and measures clock arrivals at the slow corner, and               flow's constraints would move every stage's repair. Listed as
       the tree is the same in both modes. The hold stage times the                  open.
       flow's constraints, with ``scan_en`` and ``scan_in`` free and
       ``test_mode`` low. Every hold check of shift mode at the fast
       corner is among them with no lower slack, except the eight
       ``scan_out`` ports. ``test_mode`` gates those, so the flow never
       times or repairs them, and they read +0.33 ns at worst
       (``scan_out[4]``, one-corner session) and +0.395 ns or more at
       sign-off. The paths that only ``test_mode`` opens, from the reset
       ports to the asynchronous pins, carry no hold check, and their
       setup against the 12.5 ns bound (+4.12 ns) is reported but not
       repaired. The stage's function mode report times the SCD checks as
       well, so its worst (+0.113 ns) is a chain path. Function mode's
       own worst, on a D pin, reads +0.113 ns at sign-off
       (``g_slot[2].u_row_y.entry[273]``).
R4     Hold buffers on the SRAM read paths. Read data is launched at the   minor     No fix is needed. A buffer that a later fix of the feedback     Sign-off setup at
       falling edge and captured at the next rising edge, so its hold                path put on the shared D net would cost about 0.3 ns at the     ``ss_100C_1v60``
       check runs against the rising edge half a cycle before the launch,            slow corner, well within the 4.47 ns. The SRAM has a typical
       +6.583 ns at the fast corner (bank 7 ``dout0[26]``). Neither the              view only, so these margins stay estimates.
       repair nor the padding can pick these paths. A capture flop's D
       pin is held instead by its enable feedback (Q through the
       ``a22o_1``), +0.260 ns, above both. On r27 each of the 512 read
       data pins drives its ``a22o_1`` directly, and no hold buffer lies
       on a read data net or a capture flop's D net. Setup left at the
       slow corner is +4.472 ns on port 1 (bank 6 ``dout1[1]``) and
       +4.525 ns on port 0 (bank 7 ``dout0[26]``) of the 6.25 ns half
       cycle, with the SRAM's typical arc of 0.44 ns under its 1.10
       derate. Hold into ``din0`` is +0.182 ns.
R5     The fast corner's shortest branches. The balancing measures the     moderate  No change, with row R1 above. The fast corner's spread has no   ``make clock-latency`` at the
       slow corner alone. At the fast corner the core sinks spread 0.163             limit of its own, the chip takes each corner's latencies from   fast corner, sign-off hold
       ns on the routed layout, 0.180 ns after the balancing and 0.195 ns            the integration notes, and the earliest sinks' hold is +0.124
       at sign-off (0.993 to 1.188 ns). The earliest fast corner sinks               ns or more. Listed as open with row R1.
       are now gate copy leaves (all 15 earliest, from ``ctree_gate_61``,
       ``69``, ``70``, ``73`` and others), each of which lost one or two
       trims ahead of its copy, seven of them below a tap taken a size
       down as well. ``g_box[2]...before_even[0]`` moved from 1.095 to
       0.983 ns in the balancing. At the slow corner they lie at about
       2.88 to 2.93 ns, above the last floor (2.857 ns), so no guard
       looked at them. Their worst hold is +0.124 to +0.276 ns as launch
       flops and +0.177 to +0.339 ns as capture flops. In the balancing
       the 6,580 core flops below a trim taken out moved by -0.114
       to -0.008 ns at the fast corner (median -0.052 ns), and the other
       4,080 by -0.005 to +0.076 ns.
R6     The read and write data registers against the P0 gaps. Each P0 gap  minor     No change to the rows. The east mouth's last track, and the     Floorplan check (mouths, read
       (banks 1 and 2 west, 5 and 6 east) is 80.26 um high, and each bank            slew faults on detoured global routes that the run record       data capture), global routing
       sets five rows in it past its 2 um halo, two of capture cells and             gives for the east P0 gap, are judged at global routing on      overflow report
       three of write registers, about 16 um a side. That leaves 49 um               each layout (row R7 below names the spare cluster in that
       between them for the rest and for the port 0 wires. Along the gap             gap).
       the rows run from the first ``din0`` slot to the last ``dout0``
       slot, x = 154 to 581 um in the west and 2268 to 2695 um in the
       east, so they stop 67 um short of the hard-blocked mouths (647.72
       to 727.72 um and 2121.06 to 2201.06 um), and no capture or write
       cell stands in a mouth. Legalization moved the cells by about 5 um
       (median), 20.6 um at most. One track of overflow is left after
       global routing, at the east mouth's inner end (x = 2194 to 2201
       um, y = 1076 to 1083 um), and detailed routing ends without
       violations.
R7     Spare clusters in the capture rows. Capture rows and spare          minor     No change in this release. Every capture flop of the release    Floorplan check (read data
       clusters do share rows, in four places. A fill-in cluster stands              layout lies within 23.7 um of its pin, the floorplan check      capture, spares)
       at the place of the register that lay farthest from every cluster,            holds them to 30 um, and the spare cells on those slots were
       and on r27 two of those registers were capture flops in their                 legalized beside them.
       rows, so clusters 121 and 129 stand on the ``dout1`` rows of banks
       4 and 0. The kept release 2.0 sites 111 and 105 lie on the
       ``din0`` rows of banks 7 and 4. After legalization 14 spare cells
       stand on capture or write slots, and the cells of those slots
       moved up to 12.4 um. Kept site 96 stands in bank 6's capture rows
       in the east P0 gap, 57 um from the mouth. The capture flops still
       lie within 23.7 um of their pins.
R8     Kept sites against the registers they serve. Every register still   minor     No change. Release 2.1 keeps release 2.0's sites because the    Floorplan check (spares)
       has a cluster with a flop of its clock within 138.0 um, over the              next change is planned on them, unused ones included, and the
       site rule's 135 um and under the check's 150 um. Two of release               fill rule covers the registers that moved. The site file is
       2.0's sites (clusters 35 and 56) have no register within 150 um on            written again only when a later release moves the spares.
       r27, and 12 clusters are the nearest cluster of no register. The
       fill rule raised the clusters from 118 to 133 and the spare flops
       from 124 to 139, 11,941 um2 or 1.70 % of the cell area (release
       2.0, 1.52 %), and each added flop runs free on a leaf of the tree,
       about 0.06 mW at release 2.0's mean spare flop power.
R9     ``capture_release`` releases every standard cell that is FIRM, not  minor     Fixed. The cells set are listed in the results folder, the      Placement log, FLW-0946 against
       the cells that ``capture_place`` set. On r27 the counts agree                 release takes exactly those, and placement stops (FLW-0948)     FLW-0947
       (1,536 set, FLW-0946, and 1,536 released, FLW-0947), but nothing              where one of them is no longer FIRM or another standard cell
       compares them, and a cell that another step made FIRM before                  is.
       global placement would be released with them without notice.
R10    The floorplan check bounds the capture flop alone, and on the       minor     No change. The specification's rule is on read data, and the    Floorplan check on the placed
       placed layout alone. Neither the pin's own load, the ``a22o_1``,              check holds the capture flop, which its ``a22o_1`` drives. The  layout, run record of the
       nor the ``din0`` registers are bounded, and no check looks after              write registers reach ``din0`` through the hold and repair      release layout
       placement. On the final layout the farthest capture flop lies 23.7            buffers that the SRAM's input timing needs.
       um from its pin against the 30 um bound, the farthest write
       register 30.9 um (bank 4 ``host_data_q[7]``), and 148 of the 256
       ``din0`` pins are driven by a repair buffer rather than by their
       register (49 hold buffers, 77 setup repair buffers, 22 slew
       buffers), against 84 on the placed layout. The 30 um bound itself
       holds a flop to one tap pitch beyond its slot, which is sound.
R11    The far tap repeaters now hold both ends of the core sink range at  moderate  No change in this release, which makes no further attempt at    ``make skew-budget`` and ``make
       sign-off. Thirteen ``clkbuf_16`` repeaters feed the four die                  the insertion budget (3.302 ns on r27, against release 2.0's    insertion-budget`` on the
       corners, and their taps' input slews are 0.25 to 0.39 ns against              3.400 ns). The skew budget holds, 0.438 ns against 0.45 ns,     release layout
       the 0.75 ns limit. The latest sink, ``spare_2_flop_0`` at 3.302               and is judged on every layout with its own sign-off
       ns, lies behind ``ctree_node_0_far_0`` with bank 0's 27 write                 parasitics. Listed as open with the insertion budget.
       registers and 8 capture flops (3.192 to 3.302 ns). The earliest,
       bank 7's ``host_read_data[26]`` at 2.864 ns, lies behind
       ``ctree_node_3_far_0``. The skew is 0.438 ns against the 0.45 ns
       budget. The balancing can speed a branch only by taking out its
       trims, and the south-west branch has none, so the latest sink
       stays where the repeater put it. The far groups behind the
       repeaters at the north-west and south-east corners come at 3.159
       to 3.246 ns and 3.100 to 3.239 ns, late as well.
R12    The balancing's 0.40 ns target allows for the spread between its    minor     No change while the skew budget holds. The spread between the   Balancing log (FLW-0993)
       extraction and sign-off's, 24 ps of skew on r21. On r27 its own               balancing's extraction and sign-off's, 48 ps on r27, is         against ``make skew-budget``
       extraction gave 0.390 ns (2.866 to 3.257 ns), the hold stage's,               recorded for the next attempt.
       with the cut resistances, 0.391 ns, and sign-off 0.438 ns. Single
       sinks moved by -0.033 to +0.086 ns from the hold stage to
       sign-off, the latest sink by +0.039 ns. The last round also left
       the earliest sink at 2.866 ns, 11 ps under its floor and guard
       (2.857 and 0.020 ns), and no round followed to measure it.
R13    The hold stage routes again only the nets of its new buffers. The   minor     No change. Sign-off's routing, design rule, LVS and parasitics  Sign-off routing, drc, lvs and
       cells that repair resized (85, among them 27 existing hold buffers            checks judge every net of the final layout, the resized cells'  parasitics checks of the record
       given another master, such as ``clkbuf_1`` to ``buf_2`` and                   among them.                                                     run
       ``clkbuf_4`` to ``dlygate4sd3_1``) keep their old wires unless
       repair itself removes them, and they are locked at their old
       origin with a wider master. On r27 repair did remove them, the
       placement check passed, and sign-off found no net with partial
       parasitics.
R14    Reports of other layouts stand in r27's report folder.              moderate  Fixed in part. The own checks now begin with                    ``make signoff-layout``,
       ``check_floorplan.txt`` read a placed DEF of 104,156 components               ``signoff-layout``, which fails where the sign-off report       ``signoff-layout-case`` in CI,
       (r27 has 104,346) and gives r26b's 116 spare clusters and 25.8 um.            judged another final DEF than the one under check, with a kept  the record run
       ``insertion_budget.txt``, ``skew_budget.txt``,                                case in CI. The checks were run again on the release layout in
       ``clock_latency_*.txt`` and ``clock_insertion_final.txt`` read a              its record run. Reports are not stamped with a key.
       final DEF of 482,621 components, release 2.0's (r27 has 482,201),
       and give release 2.0's 3.400 ns and 0.394 ns. The clock checks
       take sign-off's parasitics from the last sign-off folder, and
       nothing ties them to the DEF that they are read with. On r27's own
       files the core sinks lie at 2.864 to 3.302 ns (0.438 ns), and the
       floorplan check gives 133 clusters and 23.4 um.
=====  ==================================================================  ========  ==============================================================  ===============================

The findings of the plan's own review (W1 to W5), read before the work began, are carried below with the run that
covers each.

=====  ==================================================================  ========  ==============================================================  ===============================
No.    Failing case                                                        Severity  Fix or reason                                                   Covered by
=====  ==================================================================  ========  ==============================================================  ===============================
W1     Wider clock wires cannot be judged as planned: the tree-stage       serious   The routing-rule attempt was withdrawn, and the core tree       None needed
       estimate takes one resistance and capacitance per layer for clock             routes with the default rules as in release 2.0.
       wires, and the kit's extraction rules hold met3 and met4 tables
       for one width only.
W2     The hold target of +0.10 ns rested on a loss of 41 ps from global   moderate  The last hold repair runs on the routed layout after the        Hold stage reports, sign-off
       routing, while release 1.2 lost 74 ps in shift mode and release               balancing (Saentis-ADB layout, section 4.1). Its loss to        hold, make margin-coverage on
       2.0 87 ps, none of it measured from a repair after the routed                 sign-off in each mode is recorded on every sign-off run with    r26b, r27 and the release run
       balancing.                                                                    the stage and judged against the set-up's routed hold margin
                                                                                     (Technology set-up for sky130hd, section 4.1).
W3     Every run from r21 to r25 ended global routing with 2 overflowed    moderate  The gate was withdrawn. The overflow of r25 lies across bank    Run record Layer RC of release
       tracks in the east P0 gap, which the kept floorplan causes, so a              6's port 0 edge and has no bearing on the failing path; r27     2.1, sections 4 and 5; global
       gate of no overflow before detailed routing cannot pass.                      ends with one or two tracks at the gap's inner end, where both  route report of r27
                                                                                     banks' port 0 wires converge on the mouth. The cause is
                                                                                     recorded, the 80 um gap is kept.
W4     Routing rules would act on the far taps' wires, while the latest    serious   No further attempt at the insertion budget. The pending row     make insertion-budget on the
       sinks lay behind a near tap, and the median sink at 3.17 ns was               gives the latest path of the release layout stage by stage,     release layout, signoff/pending
       set by the cell delay of seven stages.                                        wire and cell (3.302 ns, 0.229 ns of it wire).
W5     A change of the set-up's layer RC cannot fix the failing read path  moderate  The path was traced first. The cause was the capture flop's     RC correlation at both corners
       at its cause and keep both bounds; 0.09 to 0.14 ns of the path lay            place, 146 um from its pin behind a repair buffer, on lone      on r27 and the release run,
       after the SRAM pin.                                                           wires. Every capture flop now stands at its pin, the floorplan  floorplan check, run record
                                                                                     check bounds it to 30 um, and the set-up is unchanged.          Layer RC of release 2.1
=====  ==================================================================  ========  ==============================================================  ===============================

Of these rows, R9 and R14 were fixed before the release layout was built, and the others stand as the table gives.
Rows R1, R3, R5 and R11 are listed as open items of release 2.1. Not measured in the review: the SRAM's own arcs at the
slow and fast corners, since its view is typical only, the padding's rule for choosing endpoints, which the stage's log
does not give, the power of the added buffers, repeaters and spare flops, since the partial sign-off run holds no power
figure, the effect of each balancing round on its own, and the design rules and connectivity of the nets that the
hold stage routed again, which the record run's sign-off judges.

1.7 ECO 2 review of the core reset handshake
--------------------------------------------

The cases below were worked edge by edge through the core reset handshake of ECO 2 on the patched RTL, whose
acknowledgement passes two fabric registers (``fabric_clearing``, ``fabric_cleared``) and the two-stage
``u_sync_fabric_cleared``, and whose ``in_ready`` is held low while either register is high (rows K1 and K16). For
comparison they were worked on release 2.1, on the patch without that term, on the patch with ``fabric_cleared``
alone in it, and on its first form with one register and three stages. Each case was also simulated with a directed
bench. On the patch as made, 7,338 runs stop ``fabric_clk`` at each of the six edges from the fall of ``core_clear``
to two edges after the rise of ``in_ready``, 7,044 runs give up to three core resets in a row, some with a fabric
reset in a handshake, and 1,400 random sequences of 60 resets and clock stops were run. In most of them a
synchronizer's first stage could resolve one edge late, and ``fabric_clk`` ran at periods of 12.5 to 1000 ns against
12.5 ns for ``core_clk``. A further 10,272 runs at 80 and 50 MHz restart ``fabric_clk`` after the second core reset
of row K16 at 62 times around its window, which gives a one-cycle ``core_clear`` in most of them. F1 and C1 are the
first ``fabric_clk`` and ``core_clk`` edges after ``fabric_clk`` runs again.

=====  ==================================================================  ========  ==============================================================  ===============================
No.    Failing case                                                        Severity  Fix or reason                                                   Covered by
=====  ==================================================================  ========  ==============================================================  ===============================
K1     ``fabric_clk`` stops at the edge where the fabric side leaves the   serious   Fixed. ``adb_ingress_control`` takes a new input,               ``test=core_reset_stopped``,
       clear of a first core reset, with ``core_ready_seen`` high and                ``core_acknowledge``, tied to ``fabric_clearing`` or            cases K1a to K1p, and the fault
       ``fabric_cleared`` still high for two more edges. A second core               ``fabric_cleared`` (row K16), and ``ready_next`` requires it    ``eco2_acknowledge_out`` of the
       reset is given while it is stopped. The core's first edge after               low, while the discard of a cut packet stays on ``core_clear``  ECO's sign-off configuration
       the reset takes the old ``fabric_cleared``, and ``core_settled``              alone. No word is then pushed while either register is high,
       rises two edges later. ``fabric_clk`` runs again 20.3 ns after                so a core reset acknowledged by the old level finds the fabric
       ``core_reset_n`` rises. ``in_ready`` rises at F1, where the fabric            pointers still at zero. Row K1's case now passes at restarts
       side still sees ``core_settled`` low, a WRITE_REG header is pushed            from 0.3 to 40.3 ns, at three phases and in test mode, and so
       at F2, and the write pointer is zeroed again at F3. The core,                 do 7,338 runs that stop ``fabric_clk`` at each edge of the
       already out of its clear, takes the header and then 31 old words,             handshake's end. ``in_ready`` rises 2 ``fabric_clk`` edges
       and H1 to H4 and H8 end with values written before the first                  later. Taking the term in through the ``core_clear`` input is
       reset. Without the fix, restarts from 0.3 to 35.3 ns after the                wrong, since that also discards the data words of a packet
       reset fail, in function and in test mode, and so do 38 of 60                  taken while ``fabric_cleared`` pulses after a one-cycle clear.
       random sequences of resets and clock stops. The first form of the             The fault ``eco2_acknowledge_out`` takes the term out again,
       patch, with one register and three stages, fails from 12.8 to 47.8            and row K1's case then fails at restarts from 0.3 to 35.3 ns,
       ns.                                                                           as on the patch without it.
K2     The second acknowledgement register stands in for a third           minor     No change to the RTL. The interface datasheet, section 2,       none, by construction at the
       synchronizer stage only while a ``fabric_clk`` period is at least             requires that ``fabric_clk`` never run faster than              datasheet's clocks
       a ``core_clk`` period. With ``fabric_clk`` at 9.3 ns against 12.5             ``core_clk``, and its clocks (50 against 80 MHz in func, 20
       ns and the zeroed write pointer one edge late at the core, row                MHz for both in shift) keep that order.
       H1's case takes 32 old words at 4 of 18 restart phases, with row
       K1's fix as without it. The form with one register and three
       stages takes none.
K3     Row H1's case in function mode, with ingress pointers 9 and 3,      minor     No fix is needed, because the first load comes after the zero   ``test=core_reset_stopped``,
       response pointers 5 and 2, and ``in_ready`` high as ``fabric_clk``            pointer. A first stage resolves late only for a change just     cases F1 to F9
       stops. The fabric side zeroes its write pointer and sets                      before an edge, and early only just after one. The
       ``fabric_clearing`` at F3, and ``fabric_cleared`` rises at F4. The            acknowledgement changes 20 ns, or 1.6 core periods, after the
       zero leaves the core's write pointer synchronizer at C6. The                  pointer, so when one of them lies at an edge the other lies 5
       acknowledgement reaches the first stage at C6 and the output at               ns or more from one. The first load then comes at least one
       C7, ``core_settled`` rises at C8, and the read side can first load            edge after the zero pointer at 80 and 50 MHz, and at the edge
       at C9.                                                                        after it with equal clocks.
K4     The same case on the response FIFO. Its read side is cleared by     minor     No fix is needed, because the order is that of row K3. A read   ``test=core_reset_stopped``,
       ``core_clear`` at F3, so its zeroed read pointer leaves the fabric            pointer still old at the core would only make the decoder's     cases F1 to F9
       side with the write pointer of row K3. The core's write side                  reservation level look higher, which stalls a read and never
       leaves its clear with ``fabric_clear``, at the same edge as the               overruns the FIFO.
       ingress read side. At F1 and F2 the fabric side still loads two
       answer words of the waiting read, from storage that the cleared
       core side no longer writes.
K5     The fabric side leaves its clear. In row K3's case it sees          minor     No fix is needed, because both zero pointers reached the        ``test=core_reset_stopped``,
       ``core_settled`` at F7, where ``core_clear`` falls, and                       fabric side's synchronizers by F3, 4 edges before it leaves     cases F1 to F9
       ``core_ready_seen`` rises at F8, so the response read side may                its clear, and the core pushes no answer before it has taken a
       load from F9. ``fabric_clearing`` falls at F8, ``fabric_cleared``             read pushed after F10.
       at F9, and ``in_ready`` rises at F10. The core's ingress read
       pointer and response write pointer have been zero since the core
       reset, before ``fabric_clk`` ran again.
K6     A word is offered in each of the first three ``fabric_clk`` cycles  minor     No fix is needed, because the outcome of row X1 holds.          ``test=core_reset_stopped``,
       of row K3's case. A READ_REG of H5 is taken and pushed at F1, the                                                                             cases F2 to F4 (a word from
       header of a WRITE_REG of H6 at F2, and its data word is taken at                                                                              edge 1, 2 or 3)
       F3, where the pointers are zeroed and ``in_ready`` falls. The
       waiting read of 5 registers ends after its 3 answered words with a
       zero word with ``rsp_last``, and the reads of H3 and H5 get one
       zero word each, in request order and ahead of later answers. H6
       stays 0. ``in_ready`` rises 180 ns after the restart, against a
       bound of 280 ns, and a WRITE_REG of H7 offered in its first cycle
       is executed.
K7     Row H1's case in test mode, with ``core_clk`` running, with both    minor     No fix is needed, because a stopped clock only delays the       ``test=core_reset_stopped``,
       clocks stopped and ``core_clk`` or ``fabric_clk`` started first               steps that it takes, and the core waits for an acknowledgement  cases T1 to T6 and S1 to S8
       (57 and 64 ns apart), and with ``test_mode`` falling 91 ns after              given after its reset whichever clock runs first. Nothing is
       both clocks run. ``in_ready`` falls at F3 each time and rises 88.7            executed or answered twice.
       to 180 ns after the last event, against bounds of 268.7 to 300 ns.
K8     Both resets are given in test mode with both clocks stopped, and    minor     No fix is needed, because the fabric reset discards the early   ``test=core_reset_stopped``, a
       either clock starts first. The fabric reset zeroes the fabric side            ends as the interface datasheet, section 6.3, requires, and     case with both resets (new)
       and holds ``core_clear`` high through ``u_sync_core_reset``, so               ECO 1's handshake and this one each hold ``in_ready`` low
       ``fabric_cleared`` rises at F2 and the core takes it after its own            until both end.
       reset. No early end is sent, and ``in_ready`` rises 89 to 106.7 ns
       after ``test_mode`` falls.
K9     A fabric reset of 4 ``fabric_clk`` cycles is given in function      minor     No fix is needed, because whichever acknowledgement the core    ``test=core_reset_stopped``, a
       mode in row H1's case, once ``fabric_cleared`` has risen or once              takes, the fabric pointers are zero and stay so until ECO 1's   case with a fabric reset in the
       the core's synchronizer holds it. The reset zeroes the fabric                 handshake ends. ``in_ready`` rises 174.6 and 175.6 ns after     handshake (new)
       pointers and clears ``fabric_cleared`` and ``u_sync_core_reset``,             the reset.
       so ``core_clear`` stays high after it until ``core_settled`` is
       seen.
K10    A core reset of 4 ``fabric_clk`` cycles is given during ECO 1's     minor     No fix is needed, because ``core_settled`` also holds           ``test=stopped_clock_reset``, a
       handshake after a fabric reset in test mode with ``fabric_clk``               ``fabric_clear`` until the fabric side, whose ``core_clear``    case with a core reset in the
       stopped, once the core has seen ``settled`` low or once the fabric            is high from its own reset, has acknowledged. ``in_ready``      wait (new)
       side has set it again. As in row H6, the fabric side can take the             rises 135.2 ns after the core reset in both cases.
       core reset's ``core_ready`` low for its own handshake.
K11    A second core reset of 4 ``fabric_clk`` cycles, the datasheet's     minor     No fix is needed, because with both clocks running the fabric   ``test=core_reset_stopped``,
       minimum, is given in row H1's case once ``core_clear`` is high,               side sees the new flag low within 3 ``fabric_clk`` edges,       cases F7 to F9, and a case with
       once ``fabric_cleared`` is high, or once ``core_settled`` has                 before the reset ends, so the core's released synchronizer      a reset of minimum length (new)
       risen and before the fabric side has seen it.                                 takes only an acknowledgement given for it. Row K1 needs a
                                                                                     second reset shorter than the fabric side's round trip, which
                                                                                     only a stopped ``fabric_clk`` gives. ``in_ready`` rises 138.7
                                                                                     to 147.2 ns after the second reset.
K12    A core reset of 4 ``fabric_clk`` cycles is given at 8 phases        minor     No fix is needed, because ``core_settled`` falls with           ``test=core_reset``,
       during a stream of register writes and reads, with both clocks                ``core_reset_n``, so the table of falls in the interface        ``test=reset_phases``
       running. Timed with the bus idle, ``in_ready`` falls 60 to 76.1 ns            datasheet, section 6, is unchanged. The rise, which release
       after ``core_rst_n`` falls, 2 ``core_clk`` and then 3                         2.1 did not bound, stays within the new bound.
       ``fabric_clk`` edges after it, as on release 2.1. It rises 132.7
       to 148.3 ns after ``core_rst_n`` rises, 3 ``fabric_clk`` edges
       after ``core_clear`` falls against 1 without the term of row K1.
       On release 2.1 it rises 98.7 to 116.1 ns after ``core_rst_n``
       rises, 5 ``core_clk`` and then 3 ``fabric_clk`` edges after it.
K13    ``test_mode`` falls from 20 ns before to 70 ns after a core or a    minor     No fix is needed, because on the core side that pulse only      ``test=core_reset_stopped``,
       fabric reset ends, in test mode with both clocks running. Within 2            restarts the acknowledgement's synchronizer, since              cases T1 to T6,
       edges after the rise the reset synchronizer gives up to 2 more                ``core_settled`` rises 3 edges after the reset at the soonest.  ``test=stopped_clock_reset``,
       edges of reset, as in row H8.                                                 In all 12 cases the first packet after the rise is executed.    case A6
K14    A packet is offered in the first cycle that ``in_ready`` is high    minor     No fix is needed, because the packet is executed in every case  ``test=core_reset_stopped``,
       after each reset, and a frame sync event in the first core cycle              of rows K6 to K13, and the frame control and pixel pipeline     ``test=core_reset``
       after a core reset.                                                           take ``core_reset_n`` alone and no signal of the handshake.
                                                                                     The frame starts.
K15    The depth of the acknowledgement. With ``fabric_seen`` taken from   minor     No smaller fix is correct. The patch's two registers and two    Sign-off crossings check
       ``fabric_cleared_seen`` without ``core_settled``'s edge, or with              stages, and the first form's one register and three stages,
       one register and two stages, row H1's case takes 32 old words once            each put the first load at the edge after the zero pointer in
       the zeroed write pointer resolves one edge late at the core.                  their worst alignment. A set-type mirror of
                                                                                     ``u_sync_core_ready`` cannot be built (row X4). Both crossings
                                                                                     leave flops with no logic between their stages, and every new
                                                                                     flop resets to 0.
K16    Row K1's stop and second core reset, with ``fabric_clk`` running    serious   Fixed. ``core_acknowledge`` is tied to ``fabric_acknowledge``,  ``test=core_reset_stopped``,
       again 50 to 55 ns after ``core_rst_n`` rises (27.5 to 32.5 ns in              which is high while ``fabric_clearing`` or ``fabric_cleared``   cases K16a and on (new), and
       test mode). F1 takes ``core_settled`` low, and the core,                      is high. ``in_ready`` then rises only at an edge after which    the fault
       acknowledged by the old ``fabric_cleared``, sets it 4.3 ns after              both registers are low, and is never high while either is, so   ``eco2_acknowledge_out``
       F1, so ``core_clear`` is high from F2 to F3 only.                             an old ``fabric_cleared`` that the core can take always
       ``fabric_cleared`` then rises at F4, the edge where ``in_ready``              follows the clear that zeroed the pointers, with no word taken
       rises, since the term of row K1 sees it low before that edge.                 since. After a one-cycle clear ``in_ready`` rises at the third
       ``fabric_clk`` stops after F4, or after F3, and a third core reset            edge after ``core_clear`` falls, against the first with
       is given. The core takes the ``fabric_cleared`` of the one-cycle              ``fabric_cleared`` alone. All 5,544 runs of three core resets
       clear as its acknowledgement. ``in_ready``, high at F1, takes a               and all 1,400 random sequences now pass, and so do 6,944 runs
       READ_REG header, which is pushed, while F1 takes ``core_settled``             that stop ``fabric_clk`` at each edge from the rise of a
       low again, so the write pointer is zeroed at F3 after the core has            one-cycle clear to 5 edges after its fall before the third
       loaded the header. The core then takes 31 old words, H1 to H4 end             reset, and 3,328 that add a fabric reset in the second or
       with values written before the first reset, and 8 answer words are            third handshake. Every other rise after a reset comes at the
       sent with no read outstanding. 52 of 5,544 runs of three core                 same edge as with ``fabric_cleared`` alone, because
       resets fail, with the third restart 30 to 60 ns after                         ``fabric_clearing`` falls first. The fault
       ``core_rst_n`` rises (10 to 35 ns in test mode), and so do 6 of               ``eco2_acknowledge_out`` takes the term out, and the bench
       1,400 random sequences, 2 of them at 80 and 50 MHz.                           then fails in case K1c.
K17    ``fabric_clk`` stops at the edge where ``fabric_clearing`` or       minor     No change to the RTL. Section 6.5 is corrected. ``in_ready``    ``test=core_reset_stopped``,
       ``fabric_cleared`` falls, with ``in_ready`` low, and a core reset             can be high in any of the first 3 ``fabric_clk`` cycles after   cases K1a to K1p
       is given. At the restart ``in_ready`` rises at F2 or F1 and falls             the restart, whatever its level as the clock stopped, and a
       at F3, so a READ_REG header offered as it rises is taken and                  word taken in them is either executed in full or counted as
       answered with one zero word. Stopped at the edge where                        taken before the reset. Section 6 gives release 2.1's rise as
       ``core_clear`` or ``fabric_clearing`` falls, with the core                    5 ``core_clk`` and then 3 ``fabric_clk`` edges after
       acknowledged by the old ``fabric_cleared``, ``in_ready`` rises at             ``core_rst_n`` rose. Where the core leaves its clear on the
       F3 or F2 and stays high, and the words taken there are executed               old ``fabric_cleared`` before ``fabric_clk`` runs,
       and answered in full. The interface datasheet, section 6.5, has               ``in_ready`` rises at F2 or F3 and stays high, as in 1,252 of
       ``in_ready`` only falling in those cycles, and a read header taken            the 7,338 runs that stop at the handshake's end. Section 6.5
       in them always answered with a zero word.                                     must therefore not say that ``in_ready`` is low after the
                                                                                     third edge. The packet offered in the first cycle of the rise
                                                                                     was executed in every run.
K18    A fabric reset of 4 ``fabric_clk`` cycles is given with             minor     Open, and kept as a finding of release 2.1 too. The fabric      none, open
       ``fabric_clk`` at 83.3 ns against 12.5 ns for ``core_clk``, which             side's part of ECO 1's handshake takes 5 edges before the
       the clock rule of row K2 allows, and ``u_sync_core_ready``                    core's part, 2 of its reset synchronizer, 2 to see
       resolves the rise of ``core_ready`` one edge late. ``in_ready``               ``core_ready`` low and 1 for ``settled``. A bound of 4
       rises at the ninth ``fabric_clk`` edge after ``fabric_rst_n``                 ``core_clk``, 5 ``fabric_clk``, 4 ``core_clk`` and 4
       rises, one edge past the bound of the interface datasheet, section            ``fabric_clk`` edges holds in all 712 runs, but the
       6 (4 ``core_clk``, 4 ``fabric_clk``, 4 ``core_clk`` and 4                     datasheet's bound is not changed in this release, because the
       ``fabric_clk`` edges). 4 of 712 runs with fabric resets fail so,              case needs ``fabric_clk`` slower than the datasheet's clocks.
       and release 2.1 does the same. At 80 and 50 MHz each leg of 4
       ``core_clk`` edges holds 2 ``fabric_clk`` edges, and the bound
       holds.
=====  ==================================================================  ========  ==============================================================  ===============================

The findings of the plan's own review (X1 to X4), read before the work began, are carried below with the run that
covers each.

=====  ==================================================================  ========  ==============================================================  ===============================
No.    Failing case                                                        Severity  Fix or reason                                                   Covered by
=====  ==================================================================  ========  ==============================================================  ===============================
X1     Row H1's case in function mode, with 7 words in the ingress FIFO,   serious   The outcome states the window. ``in_ready`` falls within 3      ``test=core_reset_stopped``,
       ``in_ready`` high as ``fabric_clk`` stops, and a core reset that              ``fabric_clk`` edges after the restart, a word taken in them    cases F2 to F4 (a word from
       ends while it is stopped. At the restart the flag reaches the                 counts as taken before the reset, and the first-cycle access    edge 1, 2 or 3)
       fabric side after two stages, so ``in_ready`` falls only at the               is counted from the next rise of ``in_ready`` (row K6).
       third edge. A read header offered in the first cycle is pushed at
       the first edge, wiped by the write side's clear and answered with
       a zero word, and a COMMIT is lost. No fix clocked by
       ``fabric_clk`` can take and execute a packet offered in the first
       cycle that ``in_ready`` is high.
X2     Keeping met4 and via3 by the stock incremental route. The router    serious   The changed nets are routed in a scratch session from the DEF,  Sign-off frozen check (layers,
       moves neighbouring nets and clock trunks on met4, and lowering the            with every other net held as special wiring, and spliced into   base layers), goals on the
       top layer on a routed database stops at old guides.                           the ECO's DEF.                                                  ECO's layout
X3     The floorplan check faults every spare flop or gate whose inputs    moderate  The check runs on the ECO's final DEF with the ECO's list of    ``make check_floorplan`` on the
       are not tied and every spare on a chain, and wants the core chains            used spares, and new core flops go on different chains. It was  ECO's layout and on its bad
       balanced within one flop (1505 flops on chains 0 to 5, 1504 on                seen to fail once, on a used spare left tied.                   input
       chain 6).
X4     Mirroring ``u_sync_core_ready`` (reset value 1) needs set-type      moderate  Every flop of the fix resets to 0, and a status that must come  This section,
       synchronizer flops on the core reset, and the spares are all                  out of reset at 1 crosses in the inverted sense. The core's     ``test=core_reset_stopped``,
       ``sdfrtp_1``, which reset to 0. With reset-to-0 stages the flag               FIFO sides leave their clear only after the zeroed pointers     sign-off crossings check
       sets at the first core edge after the reset, and the core's FIFO              have reached the core's pointer synchronizers (row K3).
       sides leave their clear while ``fabric_clk`` is stopped. The
       pointer synchronizer then reads the old 7, and all 7 words run
       again, which is row H1 itself.
=====  ==================================================================  ========  ==============================================================  ===============================

The interface datasheet, section 6, bounds the rise of ``in_ready`` after a core reset by 4 ``fabric_clk``, 8
``core_clk`` and 6 ``fabric_clk`` rising edges, in that order, counted from the last of ``core_rst_n`` high,
``test_mode`` low and both clocks running. The bound held at all 56,086 rises after a core reset alone in the runs
above. At 80 and 50 MHz it came by the 12th ``fabric_clk`` edge after the last event, and used at most 4 edges of
the last leg. The edge counts alone guarantee the bound, given the clock rule of row K2, the minimum reset length
and a first stage that resolves at most one edge late. The fabric side raises ``fabric_cleared`` within the first 4
edges, because ``core_settled`` has been low since the reset. Those edges hold at least 3 ``core_clk`` edges, so the
core's reset synchronizer has released, and the core sets ``core_settled`` and ``core_ready`` within 5 more. The
fabric side then needs up to 6 edges after ``core_settled`` rises, and when ``fabric_clk`` is much the slower clock
none of them falls within the core's leg. With a last leg of 5 edges, 170 of 2,520 runs fail, all with
``fabric_clk`` 10 or more times slower than ``core_clk``. The bound of 4, 8 and 4 edges given before held with the
term of row K1 only through ``fabric_clk`` edges in the core's leg.

Not checked in the runs above: a late release of the reset synchronizers, a first stage that resolves early, and the
ECO's netlist, whose spare nor2 forms the term. The early case of rows K3 and K15 rests on the argument given there,
and the netlist is judged by the sign-off equivalence check. The patch as made closes row H1 of section 1.4 and rows
K1, K16 and X1 to X4. Row K2 is closed by the clock rule of the interface datasheet, section 2, and row K17 by the
correction of section 6.5, once that section no longer says that ``in_ready`` is low after the third edge. Rows K18
and H8 stay open.

1.8 Release 3.0 review of the 90 MHz grade
------------------------------------------

Release 3.0 rolls ECO 2 into the RTL and closes a new layout at 90 MHz that both grades share. No RTL change was made
for timing: no path failed the 90 MHz period at placement, at global routing or at sign-off (run record Layout runs of
release 3.0, section 1), so the pipeline, its latencies and ``N_BOXES`` are those of release 2.2, and no change called
for the review of a new pipeline stage, a moved stall or a changed latency. The findings of the plan's own review (Y1
to Y5), read before the work began, are carried below with the run that covers each.

=====  ==================================================================  ========  ==============================================================  ===============================
No.    Failing case                                                        Severity  Fix or reason                                                   Covered by
=====  ==================================================================  ========  ==============================================================  ===============================
Y1     The bench's stale acknowledgement cases (K1a to K1p, K16a to K16p)  serious   The locked bench stays as it is and must pass at both periods.  ``make alignment-bench`` and the
       step through the 8 alignments of the clocks at 12.5 and 20 ns,                A bench of its own (``tb/alignment_tb.sv``) sweeps every        extra bench of both
       with K16's windows given as times found at 12.5 ns. At 11.111 and             alignment of either grade, 8 at 12.5 ns and 9 at 11.111 ns,     configurations; the fault
       20 ns the edges repeat every 100 ns over 9 core cycles, 9                     with windows counted in core periods from the two periods. It   ``eco2_cleared_alone`` at both
       alignments 2.22 ns apart, and that sweep reaches at most 8. K16's             runs as an extra bench of both configurations and an own        periods, caught by the
       race failed 52 of 5,544 random runs, so the missed alignment can              check at both periods. K16's first form, ``in_ready`` held by   alignment bench and by the
       hide it.                                                                      ``fabric_cleared`` alone, is the planted fault                  locked bench's run
                                                                                     ``eco2_cleared_alone``.                                         ``core_reset,core_reset_stopped``
Y2     The 90 MHz closure adds cells, and the same netlist at 80 MHz       serious   The 80 MHz goals stay (35.0 mW, 149.1 mW). Each layout was      Sign-off power of both
       draws about 8/9 of its 90 MHz dynamic power. Release 2.2's 32.04              screened on partial sign-off runs at both grades before the     configurations
       and 144.91 mW miss the kept goals once the addition passes about              record run. A missed 80 MHz goal leaves ``saentis_adb`` open
       3.3 mW (clock) or 4.7 mW (block).                                             and release 2.2 the signed-off 80 MHz block.
Y3     The east P0 gap's overflow of one or two tracks has a floorplan     moderate  The P0 gap is widened by two grid steps of 6.9 um, one taken    Global route report of the
       cause, and the 90 MHz port repair uses the same gap.                          from each end channel, which keeps the stack centred and the    release layout: no overflow
                                                                                     outline, pins and met5 grid.
Y4     Margin coverage judged against the 80 MHz sign-off report reads     moderate  Margin coverage is judged against ``saentis_adb_90``'s report   ``make margin-coverage`` in the
       each loss about 1.35 ns smaller and cannot fail below about                   alone, with the 90 MHz runs' stage slacks, and the RC           release run
       1.95 ns of loss.                                                              correlation takes the 200 worst setup paths under the 90 MHz
                                                                                     constraints. The Makefile and the README say which check is
                                                                                     judged at which grade.
Y5     "Four free flops of each clock within 100 um" lets two of them      moderate  The clusters beside the two control units hold two free pairs   ``make check_floorplan_final``
       stand 200 um apart, as ECO 2's synchronizer did, and the                      of abutted flops of each clock, stacked as synchronizer         on the release layout, and the
       synchronizer bound would then fail the next ECO that builds a                 stages are, and the floorplan check counts free pairs by clock  bad cases ``spare_pairs_bad``
       synchronizer from spares.                                                     beside each unit, and bounds every synchronizer stage to 20 um  and ``sync_bad``
                                                                                     from the stage before it.
=====  ==================================================================  ========  ==============================================================  ===============================

Not reviewed: the resolution time that the stacked stages gain, which no figure of the kit gives, and the next ECO
on the new spares, which is not planned.
