..
   ---------------------------------------------------------------------------
   floorplan_outline.rst  Floorplan outline and bank sites
   ---------------------------------------------------------------------------

======================================
Floorplan outline and bank sites
======================================

1 Outline
=========

The core is a 4:3 landscape rectangle at 45 % starting utilization, macros
included. Its size follows from the area of the first synthesis of the RTL,
as ``flow/outline.tcl`` computes it, and is then fixed in ``flow/config.mk``.

The core area is the synthesized area divided by 0.45. The height is the
square root of three quarters of that area, rounded up to whole rows of
2.72 um, and the width is four thirds of the height, rounded to whole sites of
0.46 um. The die keeps a margin of ten sites and two rows around the core, so
that the met1 rails end inside the die and only the met5 straps become supply
pins.

The figures of the synthesis that fixed the outline are given below.

==============================  ======================
Figure                          Value
==============================  ======================
Synthesized area, macros in     2,721,278 um2
Core                            2839.58 x 2129.76 um
Rows                            783
Starting utilization            45.00 %
Aspect                          1.3333
Die                             2848.78 x 2140.64 um
==============================  ======================

The floorplan check holds the outline to 4:3 within 0.5 % and the starting
utilization to 45 % within one point.

2 Bank sites
============

The banks stand in two columns of four, west (W0 to W3) and east (E0 to E3),
numbered from south to north. The west column holds the banks of even quad
rows (``qy[0]`` = 0) and the east column those of odd quad rows, each ordered
by ``qx[1:0]``, so that a footprint reads two banks on each side. The bank
index is taken from the number that follows ``bank`` in the instance path.

The sites, orientations and port faces are listed below.

======  ====  ===========  =====================================
Site    Bank  Orientation  Port 1 faces
======  ====  ===========  =====================================
W0      0     R0           spine and the lower west P1 gap
W1      1     MX           spine and the lower west P1 gap
W2      2     R0           spine and the upper west P1 gap
W3      3     MX           spine and the upper west P1 gap
E0      4     MY           spine and the lower east P1 gap
E1      5     R180         spine and the lower east P1 gap
E2      6     MY           spine and the upper east P1 gap
E3      7     R180         spine and the upper east P1 gap
======  ====  ===========  =====================================

3 Channels
==========

The columns stand 40 um from the west and east core edges. P1 gaps take the
step of 6.9 um nearest to 110 um, and the P0 gap the first step of at least
80 um, so that every top edge lies 0.8 um above a multiple of 6.9 um. The
stack is centred, and the north and south channels share the rest of the
height (at least 60 um each).

The P0 gap is wider than the 60 um that every gap must keep, because it
carries the port 0 wires of two banks: data in, address, mask and selects,
and the captured read data on their way to the spine, about 170 nets through
each mouth. At 66 um a gap offers about 180 horizontal tracks on met1 and
met3, and global routing overflowed at both P0 mouths. At 80 um it offers
about 220.

The channels as built are given below.

==================  =========
Channel             Height
==================  =========
South channel       82.52 um
P1 gaps             107.86 um
P0 gap              80.26 um
North channel       85.10 um
==================  =========

The first 80 um of each gap and end channel next to the spine is kept from
the placer. P1 gap mouths carry soft blockages. P0 gap and end channel
mouths carry hard blockages and hold no cells, since ``addr1[8:7]`` leave the
banks there, 66 um from the spine-side corner.

The 40 um edge channels carry hard blockages over their whole height and
hold no cells. Repair placed buffer chains of the host bus there, which ran
from bank to bank along the channel and overflowed its vertical tracks. The
channels are left to the wires of the banks' outer pins.

No row runs under a hard blockage. The rows are cut at the blockages before
the taps are placed, and a site that a blockage covers only in part is cut
too, because the placer cannot use it either. The sites left to the placer
are the same as with whole rows, and every row piece holds taps 14 um apart.
The rows and taps of the floorplan at 11 boxes are given below, with whole
rows and with the cut.

==========================================  ===========  ===========
Figure                                      Whole rows   Cut rows
==========================================  ===========  ===========
Rows                                        2,029        955
Sites                                       2,970,689    2,810,749
Sites under hard blockages                  159,940      0
Taps                                        47,598       47,465
==========================================  ===========  ===========

With whole rows, the taps under the hard blockages were removed after the
tap step, and 5.03 % of the rows then ran over 15 um from a tap, against
the 2 % that early sign-off allows.

The floorplan check fails on a missing blockage, on any cell in an open
mouth or an edge channel, and on a row under a hard blockage. A DEF holds no
core area, so the check takes the core as the rows together with the hard
blockages.

4 Read data capture
===================

The read data pins of a bank drive at most 27.6 fF, so the flops that
capture them, with the enable multiplexers before them, are held by a region
to a band along the edge that carries the pins. The band runs 10 um past the
pins at either end, starts 2 um from the bank and is 24 um deep, which is
less than half of every gap less 2 um. Port 1 bands lie in the P1 gaps and
port 0 bands in the P0 gaps and end channels.

The registers that drive a bank's port 0 inputs stay outside the bands. Held
in them, they drew the broadcast host bus to the outer ends of all eight
banks, and its trees then ran along the edge channels.
