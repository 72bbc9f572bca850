..
   ---------------------------------------------------------------------------
   global_route_overflow.rst  Global routing overflow, runs r01 to r07
   ---------------------------------------------------------------------------

=========================================
Global routing overflow, runs r01 to r07
=========================================

1 Cause
=======

With P0 gaps of 66.46 um (``p0_gap`` of 60 um) and the stock reduction of
0.2 on every routing layer, global routing of the placed and clock-treed
block overflowed by 1,998 tracks (r01). Every overflowing edge lay in the
two P0 gaps and their mouths, all of them horizontal. Near the mouths the
router counted about 25 tracks of demand against 19 of capacity on each
6.9 um edge, the whole height of the gap. A P0 gap carries the port 0 wires
of two banks and their captured read data, about 170 nets through each
mouth. Taking the met4 straps out of the gaps gave 1,909 tracks, so the
straps' vias were not the cause.

A picture of the placement then showed the cells packed into the middle of
the spine at the placement density of 0.55, with its south and north ends
empty. At P0 gaps of 80 um and the same density, that middle overflowed by
5,300 tracks.

2 Trials
========

Each trial was placed and its clock tree built with the tree builder, then
routed globally without repair. The results are compared below.

=====================  ==========================================  ==========  ============
Run                    Change against the run before               Overflow    Above 100 %
=====================  ==========================================  ==========  ============
r01_p0_60              P0 gap 66.46 um, density 0.55               1,998       0.8 %
r02_density_030        density 0.30                                6,231       1.6 %
r03_edge_soft_035      density 0.35, soft blockages on the edge    2,721       1.3 %
                       channels
r04_port0_bands        port 0 input registers held in the bands    8,432       2.9 %
r05_p0_80              P0 gap 80.26 um                             6,543       2.1 %
r06_column_keepouts    met2 and met4 closed along the columns      20,474      5.8 %
r07_p0_80_density_040  from r05: density 0.40, hard blockages on   1,766       1.8 %
                       the edge channels, port 0 bands of read
                       capture alone
=====================  ==========================================  ==========  ============

At density 0.30 the spine was clear, but the edge channels overflowed
vertically. Repair had placed buffer chains there that carried the host bus
from bank to bank along the column, and with the input registers in the
port 0 bands (r04, r05) the bus reached the outer end of every bank and
took the same way. Closing the edge channels and met4 over the banks to
vertical wires (r06) sent the trees over the banks' pins instead. Hard
blockages on the edge channels and capture-only bands (r07) left the P0
mouths and the banks' outer pins as the only hot spots.

The reduction of routing capacity was then tried on r07, set in the hook
ahead of global routing. The results are given below.

====================================  ==========  ============
Reductions on met1, met2, met3, met4  Overflow    Above 100 %
====================================  ==========  ============
0.2, 0.2, 0.2, 0.2                    1,766       1.8 %
0.2, 0.1, 0, 0                        84          2.9 %
0.1, 0, 0, 0                          4           3.4 %
====================================  ==========  ============

3 Fix
=====

The layout keeps the r07 placement with reductions of 0.1 on met1 and none
above, lowered to 0.05 on met1 from r11 on. The P0 gap is the first step of at least 80 um (80.26 um), which
keeps about 220 horizontal tracks at each mouth. On r08, after repair at
global routing, 3 tracks on 3 edges were over, and detailed routing ended
with no violation and no antenna fault in 29 s.

4 Open points
=============

After repair at global routing the later layouts leave 0 or 1 track over,
on one edge beside the port 0 pins of bank 5 in the east P0 gap (r14: 0;
r16: 1), where up to 2.4 % of the die lies above 100 % of what detailed
routing can fill. Detailed routing ends with no violation on every layout.
The trials were judged on one placement seed each.
