.. ============================================================================
.. lane_channel_gap.rst  Global-route overflow at the line-buffer array
.. ============================================================================

Line-Buffer Column Gap
======================

The first placement of the whole design (the tree between c11de55 and
c33fcb2) left the two columns of line-buffer macros 40 um apart. Global
routing at placement reported an overflow of 346. The congestion picture
showed it at the north and south mouths of that gap, because the gap is the
only vertical passage out of the four lane channels, and the blend and
coverage logic of the lanes reaches the fetch and bitmap units north of the
array through it.

The gap was widened to 80 um in the floorplan script, which the pinless
macro edges there allow without moving the lane channels. The next run
placed with the same settings.

============================  =========  =========
Figure                        40 um gap  80 um gap
============================  =========  =========
Global-route overflow         346        3
Utilization (core less KO)    48.0%      48.0%
============================  =========  =========

The blend lanes are about 3,100 cells each, against the 2,200 cells that
the 220 um channels were sized for, so part of each lane's logic sits
outside its channel. This was accepted, because the overflow cleared.
