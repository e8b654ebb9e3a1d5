Release 2.0: first layouts at 32 lanes
======================================

The frozen 2.0 RTL (116,796 cells at synthesis) was taken through the flow in the 2.0 outline of
3175.20 x 2116.80 um. The scan stage removed 4,748 synthesis buffers (0.044 mm2), so the floorplan started at
1.772 mm2 of cells and 62.1% utilization. The ring column, the store blocks and the channels kept their 1.0
structure, and the four lane groups were left to the placer, which stacked them between the ring column
and the store banks with the crossbar at the ring column's face near mid-height.

Global routing
--------------

The first run at the frozen RTL stopped at global routing with 25 gcells one track over, all in one column
at x = 2383 um across the height of the south-east store channel, just inside the east store macro's west
end. Each store channel carries about 320 nets of its east pair out through that mouth into the corridor
(128 capture flip-flop outputs and the write data, address and controls), against 306 in release 1.0. A
TopMetal1 strap lies over that column, and its via stacks down to every rail take the column's capacity
from 32 to 28 horizontal tracks a gcell, which explains why the column and not its neighbours overflowed.

A run per idea, each to global routing: two or three cuts in the rail via stacks instead of four (43 and 52
gcells over, since the stacks' pads and not their width take the horizontal tracks), store channels of 138,
142, 146 and 152 um (25, 4, 1 and 40 over, the last at the ring column's face), and no rows within 40 um of
the corridors (82 over, the channel then packed tighter). The hot spots moved between the store channels'
mouths, the ring column's east face and the corridors with each change, each one track over.

The layout that routed combines these fixes, each for a hot spot that a run had shown:

==================================  ================  ================
Setting                             Before            After
==================================  ================  ================
Store channel height                134 um            146 um
Corridor between store columns      110 um            124 um
Halo on the ring column's face      20 um             40 um
Rows in macro halos and 40 um       yes               no
beside the corridors
Global-route capacity cuts          Metal2 0.05,      none
                                    Metal3 0.1
==================================  ================  ================

Rows in the halos held no cells anyway, and their rails only joined TopMetal1 straps through via stacks
beside the macros. The capacity cuts were dropped because the die uses about a fifth of its tracks, the
remaining overflows were single tracks where free tracks were left, and the detailed router has routed
every layout without a violation.

Timing
------

The first layout that routed (run L32-1, scratch) missed setup by 0.23 ns after the ECO on the path from
the crossbar's channel ``i`` register to a lane product: the wire from the crossbar, the fan-out of channel
``i`` to eight multipliers and the multiply in one cycle, with the crossbar's register clocked 0.69 ns after
the lane's. A second placement of the same netlist met it by 0.09 ns. The lane groups now register the
crossbar's words once more at their input (commit ``0d8cf5a``), so the wire and the multiply fall in
different cycles.

Run L32-2 is ``make final`` of ``0d8cf5a``:

==========================  ==================
Figure                      L32-2
==========================  ==================
Global-route overflow       0
Router DRC, antenna         0, 0
Setup, slow, after the ECO  +0.006 ns
Hold, fast, after the ECO   +0.039 ns
Starting utilization        62.1%
After placement             65.4% (+0.140 mm2 of timing repair in placement)
After the ECO               66.6%
==========================  ==================

The worst setup paths are the port budgets (``s_axis_tvalid`` into ingress's set counter, 0.006 ns, and
``m_axis_tready`` into the east register slice, 0.046 ns). They count from the mean clock arrival, 3.73 ns at
the slow corner, while ingress's registers take their clock at 3.03 ns with the early derate. The lane
products follow at 0.09 ns and the correction's product stage at 0.049 ns. A tree built with latency for the
inputs gave the same slack.

Macro clock lead at the slow corner after routing was 0.583 ns in the first run, under the 0.6 ns of review
item DR-10, while the tree had built 0.751 ns. The tree now aims at 0.85 ns and L32-2 has 0.793 ns.

Lane array
----------

The plan puts the groups one above another with the crossbar at mid-height on the ring column's face. A
trial at 24 lanes held each group's registers to a third of the lane array's height by inclusive regions
and the crossbar's to a box at mid-height (scratch run R24): the placer treated them as fences, pushed
other logic into the ring channels and left 202,648 gcells over at global routing. The groups are
therefore not fenced, and the timing-driven placer stacks them by itself. Median and 10% to 90% heights of
each group's registers in L32-2:

==========  =================  ==============
Unit        y, 10% to 90%      median x
==========  =================  ==============
group 3     1452 to 2071 um    784 um
group 1     1225 to 2007 um    1268 um
group 0     703 to 1255 um     1178 um
group 2     170 to 639 um      1094 um
crossbar    595 to 1641 um     808 um (median y 1204 um)
==========  =================  ==============

Group 3 spreads west into the ring channels' mouths at the top of the die.
