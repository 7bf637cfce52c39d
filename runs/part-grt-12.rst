=================================================
part-grt-12: repair buffers kept in the west band
=================================================

1. Run
======

Nets crossing a vertical cut through the western macro column were counted
on the placed database of a scratch floorplan (utilization 44%, aspect
1.13, 9.72 um channels, 3 um east band). The placement script was then
changed to keep the west band's fence up through repair and legalization,
with every cell that repair adds inside the fence joining its group, and the
count was repeated on the floorplan of ``part-grt-11`` run A with a 3 um
east band.

2. What the tools reported
==========================

===============================  ==============  ==============
Nets across the western column   Fence lifted    Fence kept
===============================  ==============  ==============
Total                            949             464
Driven by repair buffers         330             101
Driven by lane selects           157             0
===============================  ==============  ==============

3. Diagnosis
============

With the fence lifted after global placement, the buffers that repair put
on the lane selects were legalized east of the full band, and each select
then crossed the macro rows twice. The plan allows for about 350 bank
command wires across this cut, and the kept fence brings it near that.
Global routing still did not converge at this outline (59,469 after twenty
extra iterations, part-grt-13).
