..
   ---------------------------------------------------------------------------
   interface.rst  Ports, packets, registers and ordering rules
   ---------------------------------------------------------------------------

===============================
Saentis-ADB interface datasheet
===============================

1 Overview
==========

Saentis-ADB is configured and loaded entirely in band. A host in the fabric clock domain sends packets on a 32-bit
valid/ready ingress stream and receives read data on a 32-bit response stream. The pattern leaves on a pixel stream
in the core clock domain, two 10-bit pixels per transfer, one frame for each accepted frame sync. This document gives
everything that is seen at the ports and in the registers. The pixel function itself is defined in the Saentis-ADB
specification, section 2.

2 Ports
=======

The ports are listed below. Every stream uses the usual valid/ready rule: a word moves at a rising edge of its clock
where valid and ready are both high, and a sender holds valid, data and flags steady until the word moves. The clocks
are asynchronous, and ``fabric_clk`` must never run faster than ``core_clk``, because the core reset handshake of
section 6 counts on a ``fabric_clk`` period being at least a ``core_clk`` period.

==============  =====  =====  ==========  ===================================================
Port            Dir    Width  Clock       Function
==============  =====  =====  ==========  ===================================================
core_clk        in     1                  Core clock, 80 or 90 MHz in func, 20 MHz in shift
core_rst_n      in     1                  Core reset, active low
fabric_clk      in     1                  Fabric clock, 50 MHz in func, 20 MHz in shift
fabric_rst_n    in     1                  Fabric reset, active low
in_valid        in     1      fabric_clk  Ingress word valid
in_data         in     32     fabric_clk  Ingress word
in_last         in     1      fabric_clk  Last word of a packet
in_ready        out    1      fabric_clk  Ingress ready
rsp_valid       out    1      fabric_clk  Response word valid
rsp_data        out    32     fabric_clk  Response word
rsp_last        out    1      fabric_clk  Last word of the answer to one read
rsp_ready       in     1      fabric_clk  Response ready
pix_valid       out    1      core_clk    Pixel pair valid
pix_data        out    20     core_clk    Even pixel in bits 9 to 0, odd pixel in bits 19 to 10
pix_sof         out    1      core_clk    First pair of a frame
pix_eol         out    1      core_clk    Last pair of a line
pix_ready       in     1      core_clk    Pixel pair ready
frame_sync      in     1      core_clk    Frame start request, rising edge
test_mode       in     1                  0 in func, 1 in shift
scan_en         in     1                  0 in func, 1 in shift
scan_in         in     8                  Scan chain inputs
scan_out        out    8                  Scan chain outputs, low in the RTL
==============  =====  =====  ==========  ===================================================

3 Packets
=========

3.1 Header
----------

Every packet starts with a header word. Its fields are given below.

=======  ========  =============================================================
Bits     Field     Meaning
=======  ========  =============================================================
31:28    op        Operation (table 3.2)
27:16    count     Number of words to write or to read, 0 to 4095
15:12    reserved  Ignored
11:0     address   First register or distribution word address
=======  ========  =============================================================

3.2 Operations
--------------

The operations are listed below. Any other op value is an unknown operation.

====  ==========  ===========================================================================================
op    Name        Action
====  ==========  ===========================================================================================
1     WRITE_REG   The count words after the header are written to registers address, address+1, ...
2     WRITE_DIST  The count words after the header are written to distribution words address, ...
3     READ_REG    Registers address to address+count-1 are answered on the response stream
4     READ_DIST   Distribution words address to address+count-1 are answered on the response stream
5     COMMIT      The pending configuration set is committed (section 5.2); count and address are ignored
====  ==========  ===========================================================================================

3.3 Packet length
-----------------

``in_last`` always ends a packet, whatever its count says. The rules for a packet whose length disagrees with its
header are:

- A write packet with fewer data words than its count writes the words it carries and sets the error flag. The
  missing words are not written.
- Words after the count of a write packet, and any word after the header of a read or commit packet, are discarded
  up to ``in_last`` and set the error flag. The operation itself is carried out.
- A header with an unknown operation is discarded with the rest of its packet, and sets the error flag.
- A read with a count of 0 is not answered and sets the error flag. A write with a count of 0 writes nothing.

3.4 Order
---------

Packets are executed in the order they arrive, and the words of one packet in address order. A read answers with the
values written by every earlier packet. Addresses do not wrap: a word whose address is beyond the end of the register
map or beyond word 4095 of the distribution is out of range. A write out of range is dropped and sets the error flag.
Writes are not answered.

3.5 Responses
-------------

Every word that a read asks for is answered by exactly one response word, in request order, and ``rsp_last`` is set on
the last word of each read. A word that is out of range reads as zero and sets the error flag. A read is started only
against response FIFO space reserved for all its words in flight, so ``rsp_ready`` held low stalls the block's intake
of further packets and never loses a word. The only exception to one word for each requested word is the early end
after a core reset in section 6.2.

4 Registers
===========

The register map is given below. Addresses count 32-bit words. Bits that a register does not implement read as 0 and
ignore writes. A write to a read-only register or to any address not listed is out of range: it is dropped and sets
the error flag. ``N_BOXES`` is the build's box count (11), readable at address 0x006.

==============  ============  ======  ==========  ==================================================
Address         Name          Access  Reset       Content
==============  ============  ======  ==========  ==================================================
0x000           ID            RO      0x41444231  Block identifier
0x001           STATUS        RO/RC   0x00000010  Status flags (table 4.1)
0x002           DROPPED       RO      0           Frame syncs dropped, 16 bits, stops at 0xFFFF
0x003           FRAMES        RO      0           Frames completed, 16 bits, wraps
0x004           STALLS        RO      0           Conflict stall cycles, 32 bits, wraps
0x005           HOST_STALLS   RO      0           Fetch cycles lost to host writes, 32 bits, wraps
0x006           BOXES         RO      N_BOXES     Number of box units
0x010 to 0x018  H0 to H8      RW      0           Homography coefficients, 32-bit signed
0x040 + 4k      BOX_X(k)      RW      0           Box k columns: x0 in bits 10:0, x1 in bits 26:16
0x041 + 4k      BOX_Y(k)      RW      0           Box k lines: y0 in bits 9:0, y1 in bits 25:16
0x042 + 4k      BOX_SHAPE(k)  RW      0           Box k margin 7:0, slope 15:8, floor 23:16, enable 31
==============  ============  ======  ==========  ==================================================

The box registers exist for k = 0 to N_BOXES-1. Address 0x043 + 4k, and every box address of k >= N_BOXES, is out of
range. The RW registers form the pending set, and a read returns the pending value.

4.1 STATUS
----------

The STATUS bits are given below. RC bits are cleared by a read of STATUS, after the value is returned. An error found
on a later word of the same read packet, its discarded words included, sets ERROR again.

====  ==============  ======  ============================================================
Bit   Name            Access  Set when
====  ==============  ======  ============================================================
0     COMMIT_PENDING  RO      A commit waits for the end of the frame in progress
1     FRAME_ACTIVE    RO      A frame is being generated
2     SYNC_HELD       RO      A frame sync is held for the next frame
3     ERROR           RC      Any error of sections 3.3, 3.4, 3.5 or 4 (sticky)
4     CORE_RESET      RC      The core has been reset since STATUS was last read (sticky, 1 after every core reset)
====  ==============  ======  ============================================================

4.2 Distribution words
----------------------

Distribution word A (0 to 4095) holds the 2x2 quad of samples with quad column qx = A[5:0] and quad row qy = A[11:6].
Byte n of the word (bits 8n+7 to 8n) holds sample (x, y) = (2 qx + n[0], 2 qy + n[1]). A distribution write takes
effect at once, so a frame in progress may use old and new words (section 5.4).

5 Frames and configuration
==========================

5.1 Frames
----------

A frame sync event is a cycle in which ``frame_sync`` is sampled high by ``core_clk`` after being sampled low in the
cycle before. The sample before the first cycle after a core reset counts as low. The block then acts as follows.

- With no frame active and none held, the event starts a frame.
- With a frame active and none held, the event is held (SYNC_HELD), and that frame starts in the cycle after the
  active frame ends.
- With a frame active and one held, the event is dropped and DROPPED counts it.

An event at the edge that transfers the last pair of the active frame counts as after its end.

A frame is 576 lines of 576 pixel pairs, in line order and left to right. It ends when its last pair is transferred.
``pix_sof`` is set on pair 0 of line 0 and ``pix_eol`` on pair 575 of every line. ``pix_data[9:0]`` is pixel
u = 2k and ``pix_data[19:10]`` pixel u = 2k+1 of pair k. With ``pix_ready`` high, the first pair is offered within
3,000 cycles of the frame sync event. FRAMES counts every frame that ends.

5.2 Commit
----------

The active set of H0 to H8 and the box registers is the one a frame runs on. A COMMIT copies the pending set into the
active set as follows.

- With no frame active, the copy is made at once. A frame that starts in the same cycle runs on the new set.
- With a frame active, COMMIT_PENDING is set, and the copy is made when that frame ends, before a held frame starts.

While COMMIT_PENDING is set, a WRITE_REG or COMMIT packet waits at its header, and ``in_ready`` falls once the ingress
FIFO fills behind it. Reads and distribution writes ahead of it are not held. A frame therefore always runs on exactly
one committed set.

5.3 Throughput
--------------

While ``pix_ready`` is high, a frame in the supported homography range (specification, section 2.6) leaves one pair
in every cycle from its first pair to its last, except that each host distribution write can cost one cycle.
A pair whose footprints conflict in a bank costs one extra cycle, and STALLS counts it. A quad outside the
distribution is not read and never conflicts. ``pix_ready`` low holds the stream and loses nothing.

5.4 Host write against fetch
----------------------------

A distribution write and a pixel fetch of the same word never meet at the memory in the same cycle. A fetch that would
meet a write waits one cycle and then reads the new word, and HOST_STALLS counts the lost cycle. The write itself
never waits. Each footprint sample therefore comes from either the old or the new word, never from a mixture of a
word.

6 Resets
========

Each clock domain has its own active-low reset. ``core_rst_n`` and ``fabric_rst_n`` may be asserted at any time, with
or without the other, and must be held low for at least 4 cycles of the slower clock, with both clocks running.
Inside, each is synchronized to its clock, on assertion and on release, with two flops, so a reset given while its
clock is stopped does not take effect. In test mode the reset ports reach the flops directly. SRAM contents survive
both resets, and a distribution write that is under way when a reset asserts is done whole or not at all. No port
accepts a transfer while the logic behind it is in reset: ``in_ready``, ``rsp_valid`` and ``pix_valid`` are low while
the reset that concerns them is asserted. Because each reset is synchronized on assertion, the ports follow it with
the latencies given below. A word taken in that window is treated as a word accepted before the reset.

===================  ====================================  ==================================================
Reset falls          Port                                  Low after at most
===================  ====================================  ==================================================
``fabric_rst_n``     ``in_ready``, ``rsp_valid``           2 ``fabric_clk`` rising edges
``core_rst_n``       ``pix_valid``                         2 ``core_clk`` rising edges
``core_rst_n``       ``in_ready``                          2 ``core_clk`` and then 3 ``fabric_clk`` rising edges,
                                                           or 3 ``fabric_clk`` rising edges after ``fabric_clk``
                                                           runs again when it was stopped (section 6.5)
===================  ====================================  ==================================================

The rise of ``in_ready`` after a reset is counted from the last of three events: the reset port high, ``test_mode``
low, and both clocks running. With both resets given, each bound counts from the later release. The bounds below hold
whether the reset was given with the clocks running or stopped (sections 6.4 and 6.5).

====================  =============  ===========================================================================
Reset                 Port           High after at most
====================  =============  ===========================================================================
``fabric_rst_n``      ``in_ready``   4 ``core_clk``, 4 ``fabric_clk``, 4 ``core_clk`` and 4 ``fabric_clk`` rising
                                     edges, in that order
``core_rst_n``        ``in_ready``   4 ``fabric_clk``, 8 ``core_clk`` and 6 ``fabric_clk`` rising edges, in that
                                     order
====================  =============  ===========================================================================

After a core reset the core leaves its clear only once it sees the fabric side's acknowledgement. The
acknowledgement takes 4 ``fabric_clk`` edges, two of a synchronizer and two of registers, and the core then takes up
to 8 ``core_clk`` edges (its reset synchronizer, the acknowledgement's synchronizer, its flag and its ready status,
with one edge for each synchronizer to resolve). The fabric side then takes up to 6 ``fabric_clk`` edges: 3 to see
the core's flag, 2 for the acknowledgement to fall, since no word is taken while the core could still see it, and 1
for ``in_ready``. An acknowledgement can still stand from the previous reset when ``fabric_clk`` stopped within 2
edges of that reset's clear. The core may then leave its clear on it, but the fabric side has taken no word since,
so the outcome below is the same. Release 2.1 gave no bound for this rise, which came 5 ``core_clk`` and then 3
``fabric_clk`` rising edges after ``core_rst_n`` rose.

6.1 Fabric reset alone
----------------------

While the fabric reset is asserted, ``in_ready`` and ``rsp_valid`` are low. The ingress and response FIFOs are flushed
on both sides, the packet being received is discarded, the packet being executed by the core is cut where it stands,
and every pending or outstanding response is discarded. The pixel stream goes on with its active configuration, and
the registers keep their values. A packet cut by a reset does not set the error flag. ``in_ready`` rises once both
sides of both FIFOs are out of reset, and a packet offered in the first cycle it is high is taken and executed.

6.2 Core reset alone
--------------------

While the core reset is asserted, ``pix_valid`` is low, and ``in_ready`` is low until the fabric side has seen the
reset end. All registers return to their reset values (STATUS.CORE_RESET is set), the frame and any held frame sync
are abandoned, and both FIFOs are flushed. The fabric side is not reset. It discards the packet that was being
received when it saw the core reset, up to its ``in_last``. Every read that the fabric side had accepted and not yet
fully answered is then ended with one response word of zero with ``rsp_last`` set, in request order, ahead of any
later response, and the words of its answer that were still missing are not sent. An early end looks like data, so
answers that arrive before the answer to a STATUS read that returns CORE_RESET may be early ends. A packet that had
been accepted but was not fully executed when the core reset asserted may be partly executed. ``in_ready`` rises once
the core is out of reset and has seen the fabric side acknowledge the reset, within the bound of the second table
above. The words of the cut packet that follow are then taken and discarded up to its ``in_last``, and the next
packet, including one offered in the first cycle ``in_ready`` is high after a packet boundary, is taken and executed.
A frame sync event in the first core cycle after the reset ends starts a frame.

6.3 Both resets
---------------

With both resets asserted, the block acts as after each alone, and no response of the early end of section 6.2 is
sent, because the fabric reset discards it.

6.4 Fabric reset with stopped clocks
------------------------------------

In test mode a fabric reset takes effect with ``fabric_clk`` stopped, and ``core_clk`` may be running or stopped. The
reset leaves the fabric side waiting for the core. The core side sees this as soon as ``core_clk`` runs, whether or
not its clock ran during the reset, and it follows as in section 6.1. While ``core_clk`` runs in test mode, the core
keeps its state only with ``scan_en`` low. The packet being executed is cut where it stands, and both FIFOs are
flushed on the core side, within 2 ``core_clk`` rising edges after ``core_clk`` starts, or within 3 after the reset
asserts when ``core_clk`` runs during it. A word that the core takes from the ingress FIFO before then counts as taken
before the reset. Nothing else accepted before the reset is executed or answered after it, no response word from
before the reset leaves on ``rsp_data``, and no read is replayed. ``in_ready`` rises within the bound of the second
table above, with no further reset, and a packet offered in the first cycle that it is high is taken and executed.
Raise ``test_mode`` only with every packet executed and every read answered, because the macros are not accessed in
test mode.

In function mode a reset given with its own clock stopped has no effect, as stated above.

Release 1.1 did otherwise. After a fabric reset given in test mode with ``fabric_clk`` stopped, ``in_ready`` stayed
low until a fabric reset was given with that clock running. With ``core_clk`` stopped as well, the core side kept its
FIFO pointers, so that it could execute stale ingress words and the fabric side could send stale responses. ECO 1
(release 1.2) removed both.

6.5 Core reset with ``fabric_clk`` stopped
------------------------------------------

A core reset may be given with ``fabric_clk`` stopped, in function mode with ``core_clk`` running and in test mode
with ``core_clk`` running or stopped. The core then keeps its FIFO sides flushed until it sees the fabric side's
acknowledgement. Once ``fabric_clk`` runs, the fabric side acts as after a core reset of section 6.2: it discards the
packet that was being received up to its ``in_last``, ends each read that it had accepted and not fully answered with
one zero word with ``rsp_last``, in request order and ahead of any later response, and sends no answer twice. No
ingress word is executed a second time.

``in_ready`` can be high in any of the first 3 ``fabric_clk`` cycles after that clock runs again, whatever its level
when the clock stopped. It is low after the third rising edge, as the first table above gives, because the core's
flag reaches the fabric side through a two-stage synchronizer, unless the core has left its clear on an
acknowledgement still standing from an earlier reset (section 6), in which case it may rise at the second or third
edge and stay high. A word taken in those cycles is either executed in
full or counted as taken before the reset: a read header taken there is answered in full or with one zero word, and
a write or COMMIT taken there may be lost. ``in_ready`` then rises within the bound of the second table, and a packet
offered in the first cycle that it is high is taken and executed.

Release 2.1 required a core reset to be given with ``fabric_clk`` running. Given with ``fabric_clk`` stopped, the
reset was never seen by the fabric side: the core executed the words still in the ingress FIFO a second time, and the
fabric side sent the replayed answers with no request. ECO 2 (release 2.2) removed this.
