=====================================================================
part-drt-11: detailed route of the repaired partition
=====================================================================

1. Run
======

``make route-part`` on 10 threads, then ``make views-part`` (finish, GDS
and the SS, TT and FF views, one corner a session) on 8 threads, in the
second build folder, on the database of ``part-repair-02`` (flow files of
6a56b1c). The router ran its twenty passes beside the top's sign-off run.

2. What the tools reported
==========================

::

  [INFO DRT-0267] cpu time = 11:40:22, elapsed time = 02:40:38, memory = 10016.72 (MB), peak = 16673.05 (MB)
  stage: 5_route 779 router violations
  stage: 6_final slow setup WNS -110.7 ps, TNS -5782.5 ps, hold WNS -10.6 ps
  stage: 6_final fast setup WNS 175.0 ps, TNS 0.0 ps, hold WNS -19.8 ps
  stage: 6_final 30122 cells, 3945.4 um2, utilization 40.9% of the free core

The router's count after each of its twenty passes was 33,057, 19,512,
20,213, 10,897, 7,863, 6,538, 5,493, 5,049, 4,346, 3,917, 2,855, 2,154,
1,549, 1,274, 1,169, 1,040, 960, 1,302, 954 and 779. Of the 779 markers,
767 lie in the west band at x 0 to 40 um and y 30 to 90 um (460 at x 20 to
40, y 60 to 90), by type 401 end-of-line keep-out, 115 end-of-line
spacing, 107 metal spacing, 100 shorts, 36 cut spacing, 16 rechecks and 4
cut shorts.

==============================  ==============  ==============
Figure                          part-drt-10     part-drt-11
==============================  ==============  ==============
repair after global route       none            part-repair-02
cells                           25,657          30,122
router violations, 20 passes    200             779
router shorts                   21              100
markers in the west band        185             767
flow extraction setup SS        -127.5 ps       -110.7 ps
flow extraction hold SS / FF    -47.2 / -64.3   -10.6 / -19.8
detailed route time             99 min, 12 thr  161 min, 10 thr
==============================  ==============  ==============

3. Diagnosis
============

The repair keeps most of its hold through routing (FF -19.8 ps against
-64.3 ps) and gains 17 ps of setup, but the router leaves four times the
violations, nearly all in the west band where the crossbar's cells stand
densest and where it had left its 185 before. The repair put 2,907 hold
buffers into the partition, and the incremental route laid their nets
without counting the other nets' demand (``part-repair-02``), so the band
took more wires than its tracks. The router still fell by a fifth on its
last pass. Routing the repaired nets with every net's demand known (a
repair in the same session as the first global route), and spreading the
crossbar's cells in the west band, are the next steps.

4. Not checked
==============

The markers were counted by place and type, not traced to nets.
