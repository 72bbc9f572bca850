..
   ---------------------------------------------------------------------------
   spec.rst  Saentis-ADB block specification
   ---------------------------------------------------------------------------

===========================
Saentis-ADB specification
===========================

1 Design
========

Saentis-ADB generates the adaptive-driving-beam pattern of a DMD headlamp controller. A base light distribution of
128x128 8-bit samples is held in eight 512x32 SRAM banks. For every pixel of a 1152x576 output frame, the frame's
homography gives a source position in that distribution. Two bilinear lanes interpolate the samples around it, one for
the even and one for the odd pixel of each pair, and a glare mask built from up to ``N_BOXES`` predicted object boxes
attenuates the result. Two 10-bit pixels leave in every core clock cycle on a valid/ready stream to the DMD
formatter. All configuration, the distribution included, arrives in band on a 32-bit ingress stream in the fabric
clock domain, and status reads are answered on a 32-bit response stream. The ports, packets, registers and ordering
rules are given in the Saentis-ADB interface datasheet.

The block is one flat level named ``saentis_adb`` on sky130hd, with one instance on the chip. ``N_BOXES`` is its sizing
parameter, 8 to 16 accepted. Every box is evaluated in every cycle, so the box count never changes throughput.

``N_BOXES`` is set to the value that brings the synthesized block nearest its size of about 37,000 cells. At the
synthesis settings of the layout, one synthesis at 12 boxes gave 38,040 cells and 2,721,278 um2, and one at 11 boxes
gave 36,792 cells and 2,706,878 um2 (``make box-cost``). One box unit therefore costs 1,248 cells and 14,400 um2.
Eleven boxes come within 0.6% of the size and twelve lie 2.8% above it, so the build uses ``N_BOXES`` = 11.

2 Pixel function
================

This section defines every output pixel exactly. The reference model computes the same integers, and the testbench
compares every pixel with it. Divisions round toward minus infinity (floor), and ``>>`` on a signed value is an
arithmetic shift.

2.1 Distribution
----------------

Sample S(x, y), for integers x and y, is the byte of distribution word A = 64 qy + qx at byte n, with qx = x >> 1,
qy = y >> 1 and n = 2 (y & 1) + (x & 1). A sample with x or y outside 0 to 127 is 0. The word is stored in one of the
eight banks as given below, so that the four quads around any position lie in four different banks.

==================  =========================
Field               Bits
==================  =========================
Bank                {qy[0], qx[1:0]}
Word in bank        {qy[5:1], qx[5:2]}
Byte in word        {y[0], x[0]}
==================  =========================

2.2 Homography at tile corners
------------------------------

Output pixel (u, v) has u = 0 to 1151 and v = 0 to 575. The frame is cut into 18 x 9 tiles of 64x64 pixels, whose
19 x 10 corners lie at u = 64 i (i = 0 to 18) and v = 64 j (j = 0 to 9). The corner (i, j) source position is computed
exactly from the active coefficients H0 to H8 (32-bit signed integers, section 4 of the interface datasheet):

- Nx = H0 u + H1 v + H2, Ny = H3 u + H4 v + H5, D = H6 u + H7 v + H8, in exact integer arithmetic.
- If D > 0, X = floor(256 Nx / D) and Y = floor(256 Ny / D), each then clamped to -32768 to 32767.
- If D <= 0, X = Y = -32768.

X and Y are source positions in samples with 8 fractional bits. The homography is scale-free, so H8 = 2^20 is the
customary normalization.

2.3 Interpolation inside a tile
-------------------------------

Pixel (u, v) lies in tile (ti, tj) = (u >> 6, v >> 6) at offset a = u & 63, b = v & 63. With C00, C10, C01 and C11 the
corners (ti, tj), (ti+1, tj), (ti, tj+1) and (ti+1, tj+1), its position is

  Px = (64-a)(64-b) X00 + a (64-b) X10 + (64-a) b X01 + a b X11

and Py alike from the Y values. Px and Py are exact, with 20 fractional bits, because 64 x 64 = 2^12. The sample
position is xi = Px >> 20 and yi = Py >> 20, with the fractions fx = (Px >> 14) & 63 and fy = (Py >> 14) & 63.

2.4 Bilinear lanes
------------------

The footprint of a pixel is the four samples s00 = S(xi, yi), s10 = S(xi+1, yi), s01 = S(xi, yi+1) and
s11 = S(xi+1, yi+1). Its value, 0 to 1,044,480, is

  top = s00 (64-fx) + s10 fx, bottom = s01 (64-fx) + s11 fx, value = top (64-fy) + bottom fy.

2.5 Glare mask
--------------

Box k has the columns x0 to x1 and lines y0 to y1, a margin m, a slope s, a floor level f and an enable bit. Its
dilated box has left = x0 - m, right = x1 + m, top = y0 - m and bottom = y1 + m. For pixel (u, v):

- dx = max(left - u, u - right, 0), dy = max(top - v, v - bottom, 0), and the Chebyshev distance d = max(dx, dy).
- The box's attenuation is att = min(256, f + ((s min(d, 1023)) >> 2)) when enabled, and 256 when not.

Inside the dilated box the light falls to f/256 of full, and over the soft edge it rises by s/4 per pixel of distance
back to full light. The pixel's attenuation A is the minimum of att over the N_BOXES boxes.

2.6 Output pixel and homography range
-------------------------------------

The output pixel is (value A) >> 18, from 0 to 1020.

The supported homography range is every H with D > 0 at all 190 corners, and with source steps between horizontally
neighbouring pixels of at most 1.0 sample in y and 5.0 samples in x over the frame. Inside it, the two footprints of a
pair never need two different words of one bank, so the block delivers one pair in every cycle. Outside it, output
stays exact and conflicting pairs take a second cycle (section 3.3). The nominal lamp mapping steps about 0.11 sample
in x and 0.22 in y for each pixel.

Full steering is the corner of the range that the lamp's steering, pitch and leveling reach together: the pattern
offset by -8 samples in x and +32 in y, rolled by 6 degrees, with the keystone of the leveling in H6 and H7. About
12% of the frame then falls outside the distribution and reads as zero, and the lower corners clamp at Y = 32767. Its
coefficients, used by the workload run, are given below.

=====  ==========  =====  ==========  =====  ==========
Coef.  Value       Coef.  Value       Coef.  Value
=====  ==========  =====  ==========  =====  ==========
H0     114,713     H3     12,057      H6     48
H1     -24,114     H4     229,426     H7     -40
H2     -8,388,608  H5     33,554,432  H8     1,048,576
=====  ==========  =====  ==========  =====  ==========

3 Architecture
==============

3.1 Units
---------

The units are listed below in data-flow order. Each is one module named ``adb_*``, one module per file.

==========================  ============  ==============================================================================
Unit                        Clock         Function
==========================  ============  ==============================================================================
Ingress and response FIFOs  fabric, core  Asynchronous FIFOs of 16 words with Gray pointers, fabric-side packet tracking
Packet decoder              core          Parses packets, issues reads against reserved response space
Register file               core          Pending and active sets, status, commit
Host memory port            core          Writes and reads distribution words on SRAM port 0
Frame control               core          Frame sync, held and dropped syncs, frame end
Coordinate generator        core          Corner evaluation with a sequential divider, tile interpolation
Fetch request and arbiter   core          Eight quad requests, merge, bank conflicts, host-write hazard, stall
SRAM banks                  core          Eight macros behind ``adb_sram_bank``, with capture flops at the pins
Read return                 core          Routes bank data to the lanes and selects the four samples
Bilinear lanes              core          Two lanes, section 2.4
Glare mask                  core          N_BOXES box units and a minimum over them, section 2.5
Output stage                core          Attenuation, output FIFO with credits, flags, valid/ready
==========================  ============  ==============================================================================

3.2 Coordinate generator
------------------------

The corners of a tile row are evaluated one band ahead, so three rows of 19 corners are stored. A frame's first pairs
follow once the corners of rows 0 and 1 are evaluated. Inside a tile the position steps along a line by a constant
increment, which is exact because every weight is a power of two. Two positions, for pixels 2k and 2k+1, are issued
in each cycle that the arbiter does not stall.

3.3 Fetch pipeline
------------------

1. Request stage. Each of the two positions gives its footprint, which touches one, two or four quads. Bank, word
   address, merge mask and conflict mask of all eight quad requests are computed and registered.
2. Arbitration stage. Every request of the even pixel is granted. A request of the odd pixel is granted where it
   merges with an even request (same bank and word) or uses a free bank. The rest wait one cycle and are granted alone.
   A request whose word the host port writes in the same cycle waits too (section 3.4). The stall to the coordinate
   generator is the registered conflict flag combined with the credit check.
3. Bank address stage. Per-bank address and chip select are registered and drive SRAM port 1.
4. The SRAM registers the address, and its read data is valid after the falling edge. It is captured at the next
   rising edge by flops at the bank's data pins.
5. Transport to the lanes, sample selection, interpolation, attenuation and the output register.

Grant to pixel output takes at most 10 cycles without contention, and an assertion in the RTL checks it. The output
FIFO holds the pipeline's depth plus two pairs, and the arbiter grants only against free credits, so ``pix_ready`` low
stalls the arbiter and never the SRAM pipeline.

3.4 Memories
------------

Eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros hold the distribution, one bank each. Port 1 of every bank serves
the fetch pipeline only. Port 0 serves the host memory port for writes and readback, through a clock gate that runs
only while a host access is in flight.

The SRAM gives undefined read data where a write and a read meet on one word in one cycle, and at the nominal step one
word is fetched for about 14 cycles in a row. The host port therefore holds each write in a register for one cycle
before it issues it. In every cycle the arbiter compares that coming write with every request that could be granted,
held and deferred requests included, and a request that matches waits one cycle and then reads the new word. An
assertion at the macro pins checks that a port 0 write and a port 1 read never meet on one word in one cycle.

Each macro sits behind the wrapper ``adb_sram_bank``, which holds both chip selects inactive in test mode. The flops
that drive chip selects, write enable and the port 0 clock-gate enable are reset synchronously, and the address and
data flops have no reset. Because the core reset is also synchronized on assertion (section 4.2), the controls of a
cycle already under way are never changed by a reset, so the contents survive and a write is done whole or not at all.

The kit gives typical Liberty only, so every timing figure through a macro carries a 10% derate and is an estimate.

4 Clocks, resets and test
=========================

4.1 Clocks
----------

The block has two speed grades, which differ in the core clock alone: the specification's 80 MHz and a 90 MHz grade.
One layout serves both. The clocks are listed below with their SDC names.

==========  ===========  =============  =============  =======  ===================================================
Clock       Port         func, 80 MHz   func, 90 MHz   shift    Domain
==========  ===========  =============  =============  =======  ===================================================
core_clk    core_clk     12.5 ns        11.111 ns      50 ns    Everything except the fabric side of the two FIFOs
fabric_clk  fabric_clk   20 ns          20 ns          50 ns    Ingress FIFO write side, response FIFO read side
==========  ===========  =============  =============  =======  ===================================================

The constraints take the core period from ``CORE_PERIOD`` (12.5 ns when it is not set). Setup uncertainty on
``core_clk`` is 3% of its period, 0.375 ns and 0.334 ns. The port budgets are the same number of nanoseconds at both
grades.

The clocks are asynchronous. The crossings are the FIFOs' Gray pointers and reset handshakes, each through a
synchronizer behind the wrapper ``adb_sync``, the FIFO data words, which are read from storage under the synchronized
pointer and are qualified crossings, and a few status bits, each through a synchronizer. Every crossing and
asynchronous input is bounded by a maximum delay of one core period. The stages of each synchronizer stand together
in the layout (section 5).

4.2 Resets
----------

``core_rst_n`` and ``fabric_rst_n`` are each synchronized to their own clock by two flops, on assertion and on release,
in ``adb_reset_sync``. The synchronous assertion keeps a reset from changing the SRAM controls of a cycle already under
way. Each FIFO side is flushed by a synchronous clear from the other domain, through a synchronizer one stage shorter
than that of the Gray pointers, so that a side stops pushing and popping before the other side's cleared pointer can
reach it. The fabric side's clear is the core's ``core_settled`` flag, which the core reset clears and which is set
again only once the core has seen the fabric side acknowledge it, so the fabric side sees a core reset even when the
fabric clock was stopped while the reset was given. The acknowledgement (``fabric_cleared``) is registered twice from
the fabric side's clear, at the edge that zeroes the fabric pointers and one edge later, and crosses through a
two-stage synchronizer whose stages reset to 0. Because ``fabric_clk`` is the slower clock, the core sees it no sooner
than the zeroed pointers have passed their three-stage synchronizers. The core side's clear is the fabric side's
``settled`` flag, which the fabric reset clears and which is set again only once the fabric side has seen the core's
ready status fall, so the core sees a fabric reset even when its clock, or the fabric clock, was stopped while the
reset was given. The core side also stays flushed, and its ready status low, until ``core_settled`` is set. The fabric
side keeps the response FIFO's read side flushed, and ``in_ready`` low, until it sees the core ready again. What a
reset of each domain alone does at the ports is given in the interface datasheet, section 6. In test mode the reset
synchronizers pass the reset port through.

Release 1.1 crossed the fabric reset itself to the core in place of ``settled``. A fabric reset given in test mode
with ``fabric_clk`` stopped then left ``in_ready`` low until a second fabric reset with that clock running, and with
``core_clk`` stopped as well the core kept its FIFO pointers. ECO 1 (release 1.2) made the change of the core side's
clear. Release 2.1 crossed the core reset itself to the fabric side in place of ``core_settled``. A core reset given
with ``fabric_clk`` stopped was then never seen by the fabric side, so the core executed the ingress words a second
time and the fabric side sent the replayed answers. ECO 2 (release 2.2) made the change of the fabric side's clear.

4.3 Test
--------

In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift``, both are 1 and both clocks run at 20 MHz. Every flop
is a scan flop, on eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. Chains 0 to 6 hold the core domain and are
balanced within one flop, and chain 7 holds the fabric domain, so no chain crosses a clock domain. No chain ends on the
first stage of a synchronizer. Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind ``adb_clock_gate``, with
``scan_en`` on their test input. They gate the configuration registers, each bank's port 0 clock and the pipeline
stages behind the stall. The scan ports stand in the RTL with the outputs tied low, and the flow stitches the chains
after the first global placement.

5 Floorplan
===========

The outline is a 4:3 landscape rectangle at 45% starting utilization, macros included, derived from the first
synthesis as the floorplan datasheet (Saentis-ADB floorplan outline and bank sites) gives it. With 2,276,000 um2 of
macros and about 445,000 um2 of cells at 12 boxes, the core is 2839.58 x 2129.76 um. The outline was kept when the
box count went to 11, because the 14,400 um2 of the twelfth box moves the starting utilization only from 45.0% to
44.8%.

The macros stand in two columns of four, unrotated or mirrored, at the west and east sides, with a logic spine of about
1,380 um between them. Port 1 of every macro faces the spine or a P1 gap, where two mirrored macros face each other and
their 64 read-data bits are captured. Port 0 faces a 40 um channel at the die edge or a P0 gap. Every gap keeps at
least 60 um between macros, and its rows are at least 14 um high so that they get taps. The P1 gaps are 107.86 um and
the P0 gap 94.06 um high, and the end channels 75.62 um (south) and 78.20 um (north). Release 2.x had an 80.26 um P0
gap, whose east mouth overflowed by one or two tracks at global routing, because both banks' port 0 wires and the
repair of the pixel port converge there. Release 3.0 widens it by two steps of the 6.9 um grid on which the macro tops
stand, one taken from each end channel, which keeps the stack centred and the outline, pins and met5 grid as they
were. The first 80 um of each gap
mouth is kept free of logic, because ``addr1[8:7]`` leave each macro there. The edge channels and the mouths of the P0
gaps and end channels have no rows, so that every row holds taps. Inside the spine the ingress interface and decoder
sit at the north, the arbiter and lanes in the middle between the four P1-gap mouths, the output stage toward the east
edge, and the glare rasterizer at the south.

Ingress, response and the fabric clock and reset are on the north edge, the pixel port and ``frame_sync`` on the east
edge, and the core clock and reset and the test ports on the south edge. Every pin keeps the layer and rectangle of
release 2.2, so that both grades are drop-in replacements for it. The flow draws the pins from a table written from
release 2.2's hand-off LEF, and a check compares the final layout's pins, outline and met5 grid with that table.

The power grid has met1 followpins, met4 vertical straps in the spine and channels, and met5 horizontal straps across
the whole core, which are the block's supply pins and are shared with the chip's grid. Every met5 strap that crosses a
macro's met4 ring carries vias to it. Signals route on met1 to met4 only.

6 Clock tree
============

``core_clk`` enters at the middle of the south edge and must reach every flop and every macro clock pin with an
insertion delay of at most 3.5 ns and a skew within 0.6 ns at the slow corner, because the formatter and the vision
interface are balanced to that latency. The budget is 3.2 ns and 0.45 ns at both grades. Insertion enters no
register-to-register path and the port budgets count from the mean arrival, so the insertion budget does not depend on
the period. Half the skew budget is held as setup margin at placement, 0.225 ns, which is 2.0% of the 90 MHz period
against 1.8% of the 80 MHz one, and the stage margins derived from it are unchanged (Saentis-ADB technology set-up,
section 7.1). The plan is a trunk from the pin to the
spine's centre that branches to taps near each pair of ``clk1`` pins, each group of ``clk0`` gates and each logic
region, with the same number of stages below every tap, clock gates at the leaf level and at most about 300 sinks a
tap. Registers on port paths stay within 0.3 ns of the mean arrival. ``fabric_clk`` has a tree of its own on the
fabric side of the two FIFOs.

7 Timing budgets
================

The core period is 12.5 ns at 80 MHz and 11.111 ns at 90 MHz. Setup uncertainty is 0.375 ns and 0.334 ns, and 5%
derates on cells and nets take about 0.5 ns more from a full-period path. The paths that set the pipeline are listed
below with their budgets at each grade. The pipeline, its latencies and the budgets' rules are the same at both grades.

========================================================  ===============================  ===============================
Path                                                      80 MHz                           90 MHz
========================================================  ===============================  ===============================
Arbitration and stall to the generator's clock gates      One cycle from flops, at most    One cycle from flops, at most
                                                          6 ns before the enable fan-out   4.6 ns before the fan-out
Bank address register to SRAM port 1, up to 1.8 mm        One cycle, buffers only          One cycle, buffers only
SRAM read data from the falling edge to the capture flop  5.65 ns (half a cycle less       4.96 ns (half a cycle less
                                                          0.6 ns of derated clock to Q)    0.6 ns of derated clock to Q)
Capture flop to the read return, up to 1.8 mm             One cycle, nothing else on it    One cycle, nothing else on it
``pix_ready`` to the output FIFO's pop                    5.6 ns outside, 6.5 ns inside    5.6 ns outside, 5.2 ns inside
Pixel outputs                                             Driven directly by flops         Driven directly by flops
========================================================  ===============================  ===============================

The stall's enable fan-out keeps its 6.1 ns of the 80 MHz cycle after uncertainty, since it is buffers and wire,
which leaves 4.6 ns before it at 90 MHz. The inside budget of ``pix_ready`` is the period less 5.6 ns and the
uncertainty.

Timing through a macro rests on the kit's typical-only view with a 10% derate, so those figures are estimates.
