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
H1     A core reset alone is given in test mode with ``fabric_clk``        serious   The handshake of ECO 1 is needed in the other direction: a      none, open
       stopped, after 7 ingress words and 5 response words. The core's               core flag, cleared by the core reset and set once the core has
       write pointer synchronizer restarts at zero and then sees the                 seen a fabric ready status low, crossing in place of
       fabric write pointer of 7, so the core executes all 7 words again,            ``core_reset_n`` through ``u_sync_core_reset``. It is not part
       two register writes among them. Once ``fabric_clk`` runs, the                 of ECO 1. The interface datasheet, section 6.4, requires
       fabric side, which never saw the reset, sends the 5 replayed                  ``fabric_clk`` to run during a core reset, and the case stays
       answers with no request, and 11 undefined words before them if                open.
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

ECO 1 (release 1.2) closes row M2 of section 1.3 and row E4. Rows H1 and H8 stay open, and the README lists them.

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
