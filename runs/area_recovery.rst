Release 2.0 area recovery and the choice of LANES
=================================================

Release 2.0 had to fit at least 24 lanes into the 7 mm2 outline by taking area out of the logic. The 1.0
RTL at 24 lanes came to 2.124 mm2 of cells with scan and a die of 7.31 mm2 (run B24,
``runs/lanes24_baseline.rst``), against a budget of 1.90 mm2. Each change below was built in a scratch
copy at 24 or 32 lanes, run on the locked testbench (15 of 15 items) and synthesized with the flow's script,
and then run on the testbench again at 16 lanes in the checkout before it was committed.

Changes
-------

Areas are cell area with scan from ``scripts/area_by_unit.py``, at 24 lanes unless noted.

==========================  ========  ==========  ==========  =============================================
Change                      Commit    Before      After       Unit
==========================  ========  ==========  ==========  =============================================
Lane product in one stage   0c89652   0.276 mm2   0.231 mm2   each lane group (1,975 to 1,556 flip-flops)
Tracker rebuilt             48c85dc   0.364 mm2   0.201 mm2   fringe_tracker (2,178 to 1,417 flip-flops)
Powers into the store       fe0f9e4   0.267 mm2   0.014 mm2   ingress (2,590 to 162); collector +0.009 mm2
Correction in four stages   8bf59cb   0.252 mm2   0.211 mm2   correction at 32 lanes (1,341 to 775)
==========================  ========  ==========  ==========  =============================================

The lane groups lost their nibble partial-product registers. Synthesis closes the complex 8 x 8 multiply in
one stage at the slow corner (a group alone meets 4.25 ns), and it recodes channel ``i`` once for the eight
lanes of a group. The tracker's two complex multipliers became one serial multiplier of a 17-bit operand by
10-bit digits, its six pair sums three open ones (review item DR-17), its CORDIC one iteration a cycle in 40
bits, and its widths were cut to what the full ``BEACON`` register range reaches (review item R3-2). The
channel powers are summed by one squarer in the collector, channel ``s`` in slot ``s`` of a batch, and
added into the store's spare words, so ingress keeps only framing, the skid buffer and the set counts. The
correction pipeline lost three of its seven register stages.

Synthesis varies from run to run by a few thousand um2 in units that a change does not touch, so each share
is good to about 0.003 mm2.

Area by unit at 32 lanes
------------------------

Run A32 is the synthesis of the frozen RTL (``make synth`` with ``LANES`` 32): 116,796 cells, 13,041
flip-flops, 1.800 mm2 with scan, of which 0.044 mm2 are buffer trees that the layout removes before
the die is sized. Synthesis estimates the clock met with 0.14 ns to spare.

================  ========  ========  ========  =========
unit              flops     cells     buffers   mm2
================  ========  ========  ========  =========
lane_group 0         1,556    15,614     2,892      0.230
lane_group 1         1,556    15,652     2,883      0.231
lane_group 2         1,556    15,601     2,887      0.230
lane_group 3         1,556    15,835     2,997      0.233
correction             775    17,716     2,383      0.211
fringe_tracker       1,417    13,459     2,651      0.201
vis_store            1,932     7,223     1,217      0.174
crossbar               434     4,939     1,382      0.068
csr                    688     3,282       920      0.066
ring_buffer            808     2,141       381      0.065
batch_sequencer        394     2,104       429      0.040
sum_collector          153     2,394       451      0.032
ingress                162       592       145      0.014
mbist                   38       225        47      0.004
top                     16        19         0      0.001
total               13,041   116,796    21,665      1.801
================  ========  ========  ========  =========

The buffers column counts buffers and inverters.

Choice of LANES
---------------

Runs A24, A32 and A40 are the same RTL synthesized at three values of ``LANES``, each with the outline of
the specification's die rule (62% starting utilization of the sized cell area, whole rows and sites):

=========  =======  ==========  ================  ===============================  ============
LANES      Cells    With scan   Sized cell area   Outline                          Within 7 mm2
=========  =======  ==========  ================  ===============================  ============
24         99,169   1.545 mm2   1.510 mm2         3079.20 x 2052.54 um, 6.320 mm2  yes
32         116,796  1.800 mm2   1.756 mm2         3175.20 x 2116.80 um, 6.721 mm2  yes
40         134,886  2.061 mm2   2.011 mm2         3271.68 x 2181.06 um, 7.136 mm2  no
=========  =======  ==========  ================  ===============================  ============

By the 2.0 rule (the largest value within 7 mm2 and under 150,000 cells, at least 24) ``LANES`` is 32,
which carries the channelizer's full 2.5 MS/s at 60 cycles a set. The locked testbench passes 15 of 15 at
32 lanes and measures 28,800 cycles for 480 sets. With the buffer trees counted as well, 32 lanes would still
stay within 7 mm2 (1.800 mm2, under the 1.90 mm2 budget), so the choice does not rest on how the trees are
counted.

A first layout of the RTL before the correction change at 32 lanes (scratch run T32, 117,802 cells) placed,
built the tree, routed and repaired with setup +0.068 ns and hold +0.042 ns and no router DRC, but global
routing left three gcells one track over at the ring column's east face, which the flow does not accept. The
layout of the frozen RTL is recorded separately.

Not run here: mutants, coverage, equivalence and netlist simulations, which follow on the frozen RTL.
