Release 2.0 baseline: the 1.0 RTL at 24 lanes
=============================================

Release 2.0 starts from the RTL of release 1.0 (commit ``8e224a9``) with ``LANES`` set to 24 in a copy of
the package, built in a scratch checkout. Nothing else was changed.

Testbench
---------

The locked testbench ran on the RTL at 24 lanes (run B24-bench, ``signoff run --only bench``): 15 of 15
items passed in 57 s. The sustained workload took 38,400 cycles for 480 sets, 80 cycles a set, which is the
1.875 MS/s that release 2.0 must carry::

    PASS  bench        15 of 15 items passed, 57 s
    figures: bench_lanes=24 bench_sustained_sets=480 bench_sustained_cycles=38400

At 16 lanes the same run gives 120 cycles a set, so ``set_cycles`` stands open in ``tb/pending`` until
``LANES`` changes.

Area by unit
------------

Run B24-synth is the flow's synthesis of that copy (``make synth``) with the functional constraints:
132,034 cells, 16,281 flip-flops, 1.886 mm2 of cells and 2.123 mm2 with the scan flip-flops that the layout
swaps in. The die for 62% starting utilization would be 3311 x 2207 um, 7.308 mm2, over the 7 mm2 bound.
Synthesis estimates the clock met with 0.14 ns to spare.

The table splits the cell area by unit with ``scripts/area_by_unit.py``. Registers, clock gates and macros
keep their hierarchical names. A gate belongs to the unit whose registers and macro pins most of its readers
are, and a gate that only ports read belongs to the unit that drives it. Flip-flops count at the area of
their scan twins. Release 1.0 (16 lanes) is given for comparison.

================  ========  ========  ========  ========  =========  =========
unit              flops 16  flops 24  cells 24  buffers   mm2 16     mm2 24
================  ========  ========  ========  ========  =========  =========
lane_group 0         1,975     1,975    17,991     2,776      0.276      0.276
lane_group 1         1,975     1,975    17,934     2,683      0.276      0.277
lane_group 2            --     1,975    17,778     2,639         --      0.276
fringe_tracker       2,178     2,178    26,281     4,565      0.363      0.364
ingress              2,590     2,590    13,865     3,126      0.267      0.267
correction           1,347     1,347    18,745     2,663      0.250      0.250
vis_store            1,932     1,932     7,304     1,277      0.175      0.175
csr                    688       688     3,320       969      0.066      0.067
ring_buffer            808       808     2,143       382      0.065      0.065
crossbar               211       314     3,224       770      0.032      0.048
batch_sequencer        331       362     1,755       391      0.031      0.036
sum_collector           82        83     1,446       322      0.014      0.019
mbist                   38        38       229        54      0.004      0.004
top                     16        16        19         0      0.001      0.001
total               14,171    16,281   132,034    22,617      1.821      2.124
================  ========  ========  ========  ========  =========  =========

The buffers column counts buffers and inverters. Of their 0.150 mm2, 0.056 mm2 are buffers (6,069 cells),
most of them fan-out trees that the placer removes and builds again by place.

The lane array (three groups) comes to 0.83 mm2 and the rest of the logic to 1.29 mm2. Against the budget of
1.90 mm2 at 24 lanes, 0.224 mm2 must go. The fringe tracker is the largest unit outside the lanes, and
flip-flops are 1.034 mm2, about half of the total.

Not run: no layout at 24 lanes, no mutants or coverage on this copy.
