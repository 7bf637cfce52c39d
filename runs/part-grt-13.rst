=================================================
part-grt-13: partition outline sized for routing
=================================================

1. Run
======

With the slices, the kept lane select and the fence held through repair
(``part-grt-09`` to ``part-grt-12``), the netlist of ``part-grt-10`` was
placed on eleven scratch outlines and each was judged by global routing on
M2 to M5 with the flow's adjustment of 0.25 and twenty extra iterations.
Only the floorplan settings changed between them.

2. What the tools reported
==========================

The outlines are listed below with the band between the macro blocks
(middle), the west band and the overflow left after twenty iterations.

=======  ===============  ======  ======  ======  =====  ========  ========
Run      Core (um)        Util.   Middle  West    East   WNS (ps)  Overflow
=======  ===============  ======  ======  ======  =====  ========  ========
b2       121.7 x 101.5    45.9    15.1    29.6    9.0    +117.2    86,242
v3       116.5 x 106.1    45.8    19.7    27.4    6.0    +136.8    73,221
v7       119.5 x 105.8    43.9    19.4    29.1    3.0    -1.5      81,172
v8       119.5 x 105.8    43.9    19.4    29.1    3.0    -1.3      81,635
v9       116.5 x 106.1    45.8    19.7    30.4    3.0    +118.5    60,491
v10      116.3 x 116.4    38.9    30.0    27.2    6.0    +34.0     19,309
v11      114.6 x 114.8    40.9    28.4    27.6    4.0    -7.8      26,821
v12      126.0 x 112.6    35.8    26.2    37.0    6.0    +99.5     7,370
v14      122.0 x 114.2    37.0    27.8    32.9    6.0    +76.6     6,184
v15      119.1 x 114.2    38.6    27.8    33.0    3.0    +48.9     11,546
v16      122.0 x 114.2    37.0    27.8    36.0    3.0    +61.9     4,472
=======  ===============  ======  ======  ======  =====  ========  ========

Runs v8 and later kept the fence through repair. v7 and v8 had 9.72 um
channels, the rest 7.56 um. From v5 on the load-store pins stand within
16 um of the core's middle on the east edge.

3. Diagnosis
============

The overflow follows the height of the band between the macro blocks, which
carries the bank commands from the west band and the load-store paths from
the east edge, and which is the only horizontal path past the macros. At
about 20 um the router pushed wires over the macro rows, where M2 to M4 have
no tracks, and diverged. From 28 um it settled. With a 6 um east band the
placer strung the load-store registers along the whole east edge and their
wires crossed the eastern macro column (v12, v14). In v16 what remains lies
at the eastern end of the middle band, where the load-store registers of all
four banks meet, and in the west band where the bank commands leave it.

The outline of v16 was taken for the flow. It is 124.2 x 116.4 um with the
margin, close to the plan's 130 x 110 um, and 37% utilized, against the
planned starting figure of 46%. The cell area that the plan expected has
shrunk with the kept select, while the wires that cross the band have not.

4. Not checked
==============

Placement and global routing only, without the clock tree, hold buffers and
repair that the flow adds. Each outline was placed once.
