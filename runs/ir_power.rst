Virus power: sign-off against the IR script
===========================================

The README gave two virus powers for layout E1: 160.4 mW from sign-off's power check and 329 mW from the
project's IR script. Both read the testbench's virus run, but they count activity in different ways.

* Sign-off simulates the final netlist and counts the toggles of every pin, clock pins included, so the
  clock gates that stop and the logic that does not switch count as they are. It leaves glitches out. At
  E1 it read the whole virus run, reset and programming included.
* The IR script takes the toggle rate of every RTL register from an RTL simulation, sets it on the
  layout's flip-flops, and lets the timer carry activity through the logic with its own probabilities.
  It reads one window of the steady state. The timer also takes every clock pin as switching in every
  cycle, behind a closed gate too.

Both now read the same window of the new virus (one batch time, 76.8 us, with a drain and a tracker
update, ``runs/virus_pattern.rst``), on layout L4:

==============  ===============  ===============  =======
Group           Sign-off (mW)    IR script (mW)   Ratio
==============  ===============  ===============  =======
Sequential      73.2             101.0            1.38
Combinational   28.9             77.5             2.68
Clock           24.2             17.2             0.71
Macros          35.1             49.3             1.40
Total           161.4            245.0            1.52
==============  ===============  ===============  =======

The window moved neither figure much: sign-off read 160.4 mW over the whole run of the old virus and
161.4 mW over the window of the new one. The gap is the way activity is counted. Logic is where it is
largest, as expected of activity propagated by probability through wide adders and multipliers, where
the simulated nets switch far less. We did not run an experiment that separates the causes within each
group, so the reasons above are our reading of the two methods, not a measurement.

What the script reports
-----------------------

The specification's bar is 2% per rail at 1.25 times the virus power, and sign-off's limit is 1.6% at the
virus power as simulated, which is the same bar. The script now reports, for each rail, the drop under its
own estimate and the same map scaled to 1.25 times sign-off's virus power (static drop grows in proportion
to current), with the power, the corner and the worst point of each. On the release layout (commit
``8e224a9``, the same DEF as L4), with sign-off's virus power of 161.4 mW from its ``--only power,ir`` run on
L4::

    static drop at the typical corner (1.2 V), the ten TopMetal2 taps as sources
    run        rail  power mW  drop mV  drop % limit %  worst point
    sustained  VDD      237.0    12.19   1.016    2.00  (492, 200) um, south west, rebuffer6908
    sustained  VSS      237.0    12.97   1.081    2.00  (461, 204) um, south west, _185425_
    virus      VDD      245.0    12.46   1.039    1.60  (492, 200) um, south west, rebuffer6908
    virus      VSS      245.0    13.26   1.105    1.60  (461, 204) um, south west, _185425_
    virus x1.25 VDD      201.8    10.27   0.855    2.00  (492, 200) um, south west, rebuffer6908
    virus x1.25 VSS      201.8    10.92   0.910    2.00  (461, 204) um, south west, _185425_
    ir-sustained: PASS

Sign-off's own IR check read 6.08 mV (0.507%) at 161.4 mW on the same layout. The script's drop per
milliwatt is higher than sign-off's (8.2 mV at 161 mW against 6.1 mV), because its current sits where the
timer puts its power, so its maps are the more pessimistic of the two.

Maps
----

``doc/ir`` holds the maps that ``make ir-sustained`` draws (``scripts/ir_sustained.py``) for this run, each
pixel the worst drop within 10 um, blue to red from none to the limit, the taps in white (``VDD``) and
black (``VSS``) and the worst point as a magenta cross:

==========================  ==============================  ==========  ============================
Map                         Power and corner                Limit       Worst point
==========================  ==============================  ==========  ============================
``ir_sustained_VDD.png``    237.0 mW, typical, 1.2 V        2.0%        (492, 200) um, 12.19 mV
``ir_sustained_VSS.png``    237.0 mW, typical, 1.2 V        2.0%        (461, 204) um, 12.97 mV
``ir_virus_VDD.png``        245.0 mW, typical, 1.2 V        1.6%        (492, 200) um, 12.46 mV
``ir_virus_VSS.png``        245.0 mW, typical, 1.2 V        1.6%        (461, 204) um, 13.26 mV
==========================  ==============================  ==========  ============================

Both workloads put the worst point near the south edge in the west of the die, about 600 um west of the
nearest south tap.

Release 2.0
-----------

On the 2.0 layout (L32-2, 32 lanes) sign-off run S1 simulates 217.0 mW for the virus window and reads
0.541% on ``VDD`` and 0.543% on ``VSS`` (6.52 mV, limit 1.6%). ``make ir-sustained`` with that report:

===========  ====  ========  =======  ======  =======  ====================================
Run          Rail  Power mW  Drop mV  Drop %  Limit %  Worst point
===========  ====  ========  =======  ======  =======  ====================================
sustained    VDD   465.0     22.51    1.876   2.0      (795, 487) um, lane group 2
sustained    VSS   465.0     23.23    1.936   2.0      (1441, 816) um, centre
virus x1.25  VDD   271.3     12.89    1.074   2.0      (795, 487) um
virus x1.25  VSS   271.3     13.40    1.117   2.0      (1441, 816) um
===========  ====  ========  =======  ======  =======  ====================================

The script's own estimate of the virus is 479 mW, 2.2 times sign-off's (1.5 times on release 1.0), most of
it in gates (216 against 53 mW) and flip-flops (188 against 95 mW), because it spreads register activity
through the logic by probability and the 32-lane array holds more of both. At that estimate the virus rows
read 1.90% and 1.97%, over the 1.6% that sign-off holds at the simulated power. The sustained figure of
1.936% leaves little margin under 2%, but rests on the same estimate, which is about twice what sign-off's
power analysis gives. The maps in ``doc/ir`` are now those of this run. The gap between the two power
figures was not measured further.

Release 2.1: IR on simulated power
----------------------------------

Both IR figures of the specification now rest on simulated activity of the routed netlist. ``make
ir-simulated`` runs the netlist of the views in the testbench, with the kit's cell and SRAM models and no
delays, once whole for each run (it must print ``BENCH PASS``) and once up to the end of its power window,
counting the toggles and time high of every net from the window's start. Both runs of a test use the same
seed, so the second is the first cut short, and its SAIF is byte for byte the same on a repeat. The windows
are those of the register-switching comparison: cycles 35,600 to 41,360 of the sustained workload (batch 6,
with the drain of the first calibration integration and the tracker update) and cycles 18,320 to 24,080 of
the virus, which is sign-off's ``[power]`` window (122,139 to 160,541 ns). Every pin takes the toggle rate
and duty of its net, clock pins included, so gated clocks that stop count as they are. The timer then reads
the typical corner, the views' typical parasitics and the functional constraints, and the grid is solved
with the ten TopMetal2 taps as the only sources, as before. The same session also runs the old propagated
estimate of the same windows on the same parasitics, so that the two can be compared pin by pin.

The run is the 2.0 layout of commit ``2720dbe`` (sign-off run F3), with ``make ir-simulated`` and F3's
report as ``SIGNOFF_REPORT``.

Power
~~~~~

=============  ==================  ==============  ==================  ===================  ===============
Group (mW)     Simulated,          Simulated,      Sign-off F3,        Propagated,          Propagated,
               sustained           virus           virus               sustained            virus
=============  ==================  ==============  ==================  ===================  ===============
Sequential     92.4                95.0            94.6                189.7                195.3
Combinational  50.4                53.2            53.2                248.0                256.2
Clock          31.2                31.2            31.0                31.2                 31.2
Macros         36.8                38.2            38.3                51.1                 52.5
Total          210.8               217.6           217.0               520.0                535.2
=============  ==================  ==============  ==================  ===================  ===============

The propagated columns read the extracted wires. The 465 and 479 mW of Release 2.0 come from
``scripts/ir_grid.tcl``, which reads no parasitics and so counts pin capacitance only. With the wires the
same estimate reads 535.2 mW for the virus, 2.46 times the simulated figure.

Our simulated virus is 0.6 mW (0.3%) above sign-off's. Against sign-off's per-instance table the switching
power agrees within 0.1%, and the difference is in internal power:

* Our session reads the functional constraints, and their clocks raise the registers' internal power. A
  one-off session of the same script with only port drivers and loads read 215.6 mW on the same activity
  (registers 93.3 mW).
* The timer takes no activity at the macros' read-data pins, whatever is set, because the macros' Liberty
  times ``DOUT`` from the clock. These 1,536 pins and the 1,536 capture flip-flop ``D`` pins behind them
  (0.6% of the 490,151 pins) stay at zero, where sign-off's report has activity on every pin. Per instance
  this leaves out 0.9 mW in the ring's capture registers and 0.1 mW in the ring macros.
* The remaining 0.5 mW was not separated. It is likely the parasitics, since sign-off extracts its own.

Where propagation departs
~~~~~~~~~~~~~~~~~~~~~~~~~

The target reports, for every unit, the mean toggles a cycle of the output pins of its logic, the ``D`` pins
of its flip-flops and the input pins of its macros, as simulated and as the timer propagated them. Logic
belongs to the nearest register or macro that it feeds, so a lane's multiplier counts with its product
registers and its adder with its accumulators. For the virus:

===================  ==========  ======  =========  ==========  ======  ========  =========
Unit                 Kind        Pins    Simulated  Propagated  Over 1  Sim (mW)  Prop (mW)
===================  ==========  ======  =========  ==========  ======  ========  =========
Lane products        logic       38,561  0.423      3.633       61%     32.5      219.7
Lane products        D pins      1,088   0.510      23.574      98%     13.7      108.5
Lane accumulators    logic       14,235  0.362      0.794       33%     7.8       15.7
Lane accumulators    D pins      1,600   0.390      1.359       71%     15.6      21.0
Ring buffer          macro pins  2,448   0.028      0.092       1%      32.5      41.7
Visibility store     macro pins  4,496   0.057      0.103       0%      5.7       10.8
Tracker              logic       14,271  0.035      0.218       4%      0.9       5.1
Correction           logic       18,713  0.072      0.166       4%      2.7       5.4
Clock network        cells       2,526   1.792      1.792       clock   31.2      31.2
===================  ==========  ======  =========  ==========  ======  ========  =========

"Over 1" is the share of those pins that the timer gives more than one toggle a cycle. The flip-flops' ``Q``
pins agree (0.180 toggles a cycle, simulated and propagated), as do the clock pins (1.760), since the
propagated estimate starts from the RTL's register activity. Of the 317.6 mW between the two totals, the lane
products take 282.0 mW (89%), the accumulators 13.2, the macros 14.4 and the tracker and correction 8.5.
The sustained workload gives the same picture (lane products 184.5 and 93.6 mW of a 309.2 mW gap).

The cause is how the timer propagates activity. It gives a gate's output the sum, over its inputs, of each
input's toggle rate times the probability that the output follows that input, as if the inputs never switched
together. Every input transition then becomes an output transition. In the multiplier the rates add up through
the reconverging adder and XOR trees: the XOR and XNOR outputs read 9.9 and 9.6 toggles a cycle against 0.50
simulated, and 61% of the multiplier's nets read more than one toggle a cycle (up to 53.9, from the target's
pin tables). In the zero-delay simulation no net of the multiplier changes more than once a cycle (0.61 at
most). The product registers' ``D`` pins then read 23.6 toggles a cycle against 0.51, and the scan flip-flop's
Liberty charges internal power on every ``D`` transition, so the product registers read 108.5 mW against 13.7
mW although their outputs toggle exactly as simulated. The accumulators' adders show the same effect at 2.2
times the simulated rate, and the macros' address and data pins take the inflated rates of the logic in front
of them (1.8 and 3.3 times).

The simulation leaves glitches out, as sign-off does. The multipliers do glitch, so their real power lies
above the simulated figure, but a timed simulation would be needed to say by how much.

IR drop
~~~~~~~

The drop at 1.25 times the virus power is the virus map scaled by 1.25, since static drop grows in proportion
to current:

===========  ====  ========  =======  ======  =======  ==================================
Run          Rail  Power mW  Drop mV  Drop %  Limit %  Worst point
===========  ====  ========  =======  ======  =======  ==================================
sustained    VDD   210.8     6.33     0.528   2.0      (985, 964) um, mid-height, west
sustained    VSS   210.8     6.37     0.531   2.0      (983, 968) um
virus x1.25  VDD   272.0     8.12     0.676   2.0      (985, 964) um
virus x1.25  VSS   272.0     8.17     0.681   2.0      (983, 968) um
===========  ====  ========  =======  ======  =======  ==================================

Every worst point lies about 260 um east of the ring column at mid-height. At its own power the virus reads
0.541% on ``VDD`` and 0.545% on ``VSS``, against sign-off's 0.541% and 0.543% for F3, and the worst ``VSS``
point lies within 10 um of sign-off's (975, 968) um. The propagated estimate of ``make ir-sustained`` stays as
the bound. On the same layout it reads 1.876% (``VDD``) and 1.936% (``VSS``) at 465.0 mW for the sustained
workload, and 1.897% and 1.971% at 479.0 mW for the virus, which would be 2.37% and 2.46% at 1.25 times that
power. That bound rests on the propagated activity measured above.

The virus is the heavier load, by 6.7 mW: Sequential +2.7, Combinational +2.8, Clock 0.0 and Macros +1.3 mW
over the sustained workload.

=============================  ==============================  =======  ========================
Map (``doc/ir``)               Power, typical corner           Limit    Worst point
=============================  ==============================  =======  ========================
``ir_sim_sustained_VDD.png``   210.8 mW, sustained             2.0%     (985, 964) um, 6.33 mV
``ir_sim_sustained_VSS.png``   210.8 mW, sustained             2.0%     (983, 968) um, 6.37 mV
``ir_sim_virus125_VDD.png``    272.0 mW, 1.25 times the virus  2.0%     (985, 964) um, 8.12 mV
``ir_sim_virus125_VSS.png``    272.0 mW, 1.25 times the virus  2.0%     (983, 968) um, 8.17 mV
=============================  ==============================  =======  ========================

The maps are drawn as before: the worst drop within 10 um, blue to red from none to the limit, the taps in
white and black and the worst point as a magenta cross.

The target took 14 min 37 s and 15 min 35 s in two runs at four threads, with other work on the machine: the
RTL dumps 10 s, the four netlist runs about 6.5 min and the two timer sessions, side by side at two threads
each, about 8 min.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* In the sustained run 11,861 nets, the tracker's pipeline, are unknown for part of the window (up to 33% of
  it) until their first load, because the netlist starts in four states. A net unknown for at most 5% of the
  window takes its transitions between known values. The other 5,747 pins take the timer's propagated rate,
  which errs high. All told the timer used the simulated rate on 98.41% of the pins for the sustained run
  and 99.59% for the virus, against the 95% that the target requires. A random two-state start would remove
  the unknowns, but the simulator runs it on one thread, and one virus run took 25 minutes.
* The macros' read data carry no activity (above), in both the simulated and the propagated figures.
* Neither the simulated figures nor sign-off's include glitch power.
* Each check was seen to fail on a bad input: a netlist with the ``D`` inputs of two product registers swapped
  (``BENCH FAIL`` at cycle 7,097, in the whole run and in the window run), a SAIF with every eighth net
  deleted (87.52% of the pins, under 95%), a SAIF of another window, and a limit lowered to 0.6%, which the
  virus rows then exceed.
* The figures above are those of the 2.0 layout. The 2.1 layout follows below.

Release 2.1 layout
~~~~~~~~~~~~~~~~~~

Run F5 (``make signoff`` on a clean checkout of ``870c34a``, layout L21-1) ran ``make ir-simulated`` with
its own sign-off report. The placement is 2.0's, and only the clock trees, routing and ECO changed, so the
figures moved little::

    group          sim sustained  sim virus sign-off virus prop sustained prop virus
    Sequential              92.6       95.2           94.8          189.9      195.6
    Combinational           49.5       52.2           52.2          248.5      256.7
    Clock                   31.2       31.2           30.9           31.2       31.2
    Macro                   36.8       38.2           38.3           51.1       52.5
    Total                  210.1      216.8          216.3          520.7      535.9

    run          rail  power mW  drop mV  drop % limit %  worst point
    sustained    VDD      210.1     6.29   0.525    2.00  (993, 964) um, west, rebuffer29703
    sustained    VSS      210.1     6.41   0.534    2.00  (982, 968) um, west, _166101_
    virus x1.25  VDD      271.0     8.06   0.671    2.00  (993, 964) um, west, rebuffer29703
    virus x1.25  VSS      271.0     8.22   0.685    2.00  (982, 968) um, west, _166101_
    simulated power, virus less sustained workload: +6.7 mW (Sequential +2.7, Combinational +2.7,
    Clock +0.0, Macro +1.3), so the virus is the heavier load
    ir-simulated: PASS

The timer took the simulated rate on 98.38% of the pins for the sustained run and 99.58% for the virus.
Sign-off's own IR check read 0.546% (6.55 mV) at 216.3 mW. The propagated bound of ``make ir-sustained``
read 1.829% (``VDD``) and 1.932% (``VSS``) at 466.0 mW for the sustained workload. The maps in ``doc/ir``
are those of F5: ``ir_sim_*`` from simulated power, ``ir_sustained_*`` and ``ir_virus_*`` from the
propagated bound.

Release 2.2: glitch power
-------------------------

Sign-off's power and both IR figures rest on zero-delay simulation, which leaves glitches out. ``make -j8
glitch-power`` (``glitch.mk``) measures them (run G22) on the signed-off 2.1 layout with the outputs of run F5.
Release 2.2 keeps that layout: its sign-off run F7 rebuilt the same DEF byte for byte. The routed netlist of the
views runs in the locked testbench twice over the same windows: once with the layout's delays and once
without. Each window's toggles then go through the timer's ``report_power`` at the typical corner, on the
typical parasitics, as in ``make ir-simulated``, and the difference is the glitch power.

How the timed run is set up
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``scripts/write_sdf.tcl`` writes the SDF of the routed netlist with OpenSTA: the typical Liberty of the cells
  and of both SRAMs, the views' typical SPEF, the functional constraints and propagated clocks. That is the
  corner at which sign-off computes power.
* The testbench changes its inputs 1 ps after the clock edge at the ports, and the clock reaches the registers
  2.31 ns later on average (2.13 to 2.55 ns). Run straight, the timed virus failed at once, because the
  registers took each input a cycle early::

      BENCH FAIL at cycle 33: a write response came before its address and data were taken

  ``tb/timed_ports.sv`` takes the netlist's place in the testbench and delays every input but the clocks by
  4.0 ns. That lies inside every input budget of the constraints. The same OpenSTA session times this drive
  at the typical corner::

      DRIVE setup  4.000 ns after the edge, worst slack   3.032 ns at u_ingress.boundary_batch[9]$_DFFE_PP0P_/D
      DRIVE hold   4.000 ns after the edge, worst slack   2.243 ns at u_csr.w_strb[1]$_DFFE_PP0P_/D

* The cells' setup and hold checks stay on, but only report. A notifier would turn a register X and spread
  unknowns through the power figures. A register's violation inside a window fails the target. The SRAM models
  keep placeholder limits of 1 ns, because the SDF's SRAM checks could not be applied (``tools/README.rst``),
  so each SRAM violation is held to the SDF's own largest limit instead.
* Both kinds of run start from X. The simulator leaves a timed cell's output X until its first change, even
  when it is given a random start state, so a random start is only possible in a zero-delay run (below).
* Each window is 5,700 cycles (95 sets, one set short of a batch) and opens 2 ns after the falling clock edge
  of cycle 18,320 (virus) or 35,600 (sustained workload). By the layout's timing, every register output (by
  3.1 ns after the rising edge), SRAM read (4.9 ns) and input change (4.1 ns) of the timed run has happened by
  then, and the clock's falling edge has not yet reached a register (5.5 ns), so both runs count the same
  cycles. The virus window
  runs from 122,141 to 160,143 ns, inside sign-off's power window. A 5,760-cycle window would not fit inside
  it with its edges there.
* A second run of each kind counts the next 5,700 cycles. A run that counted both windows in one gave exactly
  the sum of the two, net by net, so the runs are repeatable.

Function
~~~~~~~~

The whole timed runs pass the testbench's own checks, and the sustained one reports the same throughput as
without delays (``FIGURE sustained_sets 480``, ``FIGURE sustained_cycles 28800``). In all four windows, every
register and clock-gate output (13,263 nets) and every SRAM read-data bit (1,536) toggles exactly as often
with delays as without. In the sustained workload's first window 11,660 nets of the tracker are unknown until
their first load in both runs. The timed run resolves them at most 6.3 ns later than the zero-delay run.

The cells' timing checks found no register violation inside the windows. All of the 68 setup and 3 recovery
violations come in the first 5.5 ns, from the unknown start. The only later violations are against the SRAM
models' 1 ns placeholder hold::

    run        check    cell                                count least margin ps  limit ps
    virus      $hold    RM_IHPSG13_1P_256x64_c2_bm_bist      4336             758       649
    virus      $hold    RM_IHPSG13_2P_256x32_c2_bm_bist       486             940       518

Settling
~~~~~~~~

The sustained workload drains its calibration integration and updates the tracker once, in the first window,
so its two windows do different work. We therefore judge settling on the share of each unit's power that
glitches add, for every unit that does the same work in both windows (zero-delay power within 10%). That
share must agree within 1 point. The units that work in one window only must hold under 10% of the glitch
power. They are the correction and the tracker of the sustained run, with 2.2%.

=================  =======================  =======================
Unit               Virus, glitch share %    Sustained, glitch share %
                   (first, second window)   (first, second window)
=================  =======================  =======================
Lane group 0       31.61, 31.62             30.99, 30.89
Lane group 1       30.90, 30.91             30.28, 30.13
Lane group 2       31.66, 31.67             31.04, 30.96
Lane group 3       31.86, 31.87             31.38, 31.25
Sum collector      8.50, 8.51               9.81, 9.84
Visibility store   1.13, 1.02               1.24, 1.67
Correction         25.68, 26.23             3.99, 0.00 (idle)
Tracker            15.60, 15.73             12.58, 0.00 (idle)
=================  =======================  =======================

In the virus every group's power also agrees between the windows within 0.5%. The first full run judged
settling on each group's glitch share with the same 1-point limit, and failed: the sustained workload's
combinational share read 39.23% and 40.26%, because the correction and the tracker, whose own shares are
4% and 13%, run in the first window only. The lanes' shares agree within 0.15 points, so we changed the
rule to the one above rather than the window.

Power
~~~~~

=============  =======  =========  =======  ======  =========  ==========  ======  ==========
Group (mW)     Virus,   Virus,     Glitch   Share   Sign-off   Sustained,  Glitch  Share
               timed    zero                        virus F5   timed               (zero 210.27)
=============  =======  =========  =======  ======  =========  ==========  ======  ==========
Sequential     109.00   95.30      13.69    12.6%   94.84      104.70      12.06   11.5%
Combinational  87.53    52.27      35.26    40.3%   52.24      81.61       32.01   39.2%
Clock          31.19    31.19      0.00     0.0%    30.95      31.19       0.00    0.0%
Macros         38.17    38.17      0.00     0.0%    38.26      36.85       0.00    0.0%
Total          265.89   216.93     48.95    18.4%   216.28     254.34      44.08   17.3%
=============  =======  =========  =======  ======  =========  ==========  ======  ==========

The block draws 265.9 mW in the virus and 254.3 mW in the sustained workload with glitches, at the typical
corner. The virus stays the heavier load, by 11.5 mW (Sequential +4.3, Combinational +5.9, Macros +1.3).
The zero-delay virus reads 0.65 mW above sign-off's own figure, as before.

The glitch power lies in the lanes. Each lane group adds 10.9 to 11.8 mW (31% to 32% of its power), and
together they hold 92.5% of the virus's glitch power and 96.6% of the sustained workload's. The multipliers'
partial-product trees glitch, and the flip-flops' internal power grows with the glitches at their ``D`` pins
(Sequential +13.7 mW), although their outputs toggle exactly as before. The correction adds 2.4 mW (26%) in
the virus, where it streams every batch, the tracker 0.8 mW (16%), the sum collector 0.1 mW and the
visibility store 0.2 mW. The crossbar, the ring buffer, the clock network and the macros show none.

Start state
~~~~~~~~~~~

In the zero-delay sustained run from X, 1.6% of the pins (the tracker's pipeline, unknown until its first
load) keep the timer's propagated rate. A zero-delay run of the same window from a random start, as silicon
powers up, gives the tracker's pins their simulated rate:

==================  ==========  =============  =====  ======  ======  ============
Sustained, zero     Sequential  Combinational  Clock  Macros  Total   Pins simulated
delay (mW)
==================  ==========  =============  =====  ======  ======  ============
Start from X        92.64       49.60          31.19  36.84   210.27  98.38%
Random start        92.27       48.69          31.19  36.84   208.99  99.58%
==================  ==========  =============  =====  ======  ======  ============

The remaining 0.42% are the SRAMs' read-data pins and the registers behind them, which take no activity in
the timer (Release 2.1 above). The propagated rate errs high by 1.3 mW there. The virus has no unknown net in its window and reads the same
from either start. The timed run can only start from X, so the sustained figure with glitches keeps the
propagated rate on those pins and errs high by about that much. The glitch power is the difference of two
runs from X, which carry the same unknowns.

IR drop with glitches
~~~~~~~~~~~~~~~~~~~~~

The grid is solved as in ``make ir-simulated``, and each rail also writes the current of every grid segment for
the electromigration check (``build/checks/glitch/power/virus_timed_first/VDD.current.csv`` and the like, at
the window's own power, not scaled)::

    run            rail  power mW  drop mV  drop % limit %  worst point
    virus x1.25    VDD      332.4     9.65   0.804    2.00  (1114, 1024) um, centre, _202250_
    virus x1.25    VSS      332.4     9.87   0.823    2.00  (1441, 809) um, centre, FILLER_208_2960
    sustained      VDD      254.3     7.46   0.622    2.00  (1114, 1024) um, centre, _202250_
    sustained      VSS      254.3     7.67   0.639    2.00  (1441, 809) um, centre, FILLER_208_2960

Without glitches the worst points lay west of the centre, at (993, 964) um. The glitch power sits in the lane
array at mid-die, and the worst points move there.

Run times
~~~~~~~~~

The simulator times this netlist on one thread. Without activity a timed run covers about 63 cycles a second:
the whole virus run (37,700 cycles) took 10 minutes and the sustained one (49,225 cycles) 13 minutes. Counting
activity slows it to 2.3 to 3.4 cycles a second inside the window, so the window runs took 33 and 42 minutes
(virus) and 51 and 65 minutes (sustained). The zero-delay window runs took 3 to 6 minutes, and the ten timer
sessions, four at a time on two threads each, 11 minutes. The runs were made over several calls of make while
the target took shape, and the last call, on finished simulations, took 11 min 16 s. From scratch, ``make -j8
glitch-power`` should need about 80 minutes, which the second sustained window sets, but we have not run it in
one go.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Every glitch is charged as a full transition, at the internal energy of the Liberty tables. Short pulses that
  do not swing the rail cost less, so the figures err high. Pulses shorter than a cell's delay are removed by
  the simulator's inertial delay, and we did not check how it treats pulses near that width.
* The SRAM models' setup and hold checks ran with their placeholder limits, not the SDF's, and each violation
  was held to the largest SDF limit of its macro by the script.
* Figures are at the typical corner only, as sign-off's power is.
* The timed runs recorded here were asked for a random start state, which the simulator ignores in a timed run
  (a short run left all 35 tracker accumulator bits that we tested X either way). The target no longer asks for
  it in timed runs, and their results are those of a start from X.
* The sustained figure with glitches errs high by about 1.3 mW (above).
* Each check was seen to fail on a bad input: a SAIF of a 2,820-cycle window, a missing timing-check report, a
  timed SAIF in which one tracker register toggled twice more (``1 register outputs toggle otherwise than
  without delays``), a settling limit of 0.05 points, an IR limit of 0.7% (both virus rows over) and the two
  workloads' files swapped (``the sustained workload draws more than the virus with glitches``). The SDF check
  of the run logs failed on a log with one cell unmatched and on one with parse errors.

Release 2.3: glitch power on the decap layout
---------------------------------------------

Run G23 is ``make glitch-power`` on the release 2.3 layout, from its own timed and zero-delay simulations
in one call (90 minutes beside other work). The netlist differs from 2.2's only in the decap and fill
cells, and the views' parasitics and SDF are equal net for net, so the power is 2.2's: the virus draws
265.98 mW with glitches against 217.03 mW without (+18.41%), the sustained workload 254.44 against
210.36 mW (+17.32%), and the virus stays the heavier load by 11.5 mW. Every register, clock-gate output
and SRAM read toggled as without delays, and the settling rule held.

The static drop with glitches reads 0.921% (``VDD``) and 0.836% (``VSS``) at 1.25 times the virus
(332.5 mW), and 0.715% and 0.650% under the sustained workload, against 0.804%, 0.823%, 0.622% and
0.639% on 2.2. The grid analysis joins the decap cells' supply pins to the rails and reads more drop with
them (``runs/signoff_release.rst``, release 2.3); with the decap cells taken out, the same sessions gave
2.2's figures exactly. The limit is 2%.

The first call's grid electromigration step failed because it was given the sign-off report of run P23,
whose decap cells stand elsewhere (Metal1 segments of their pins on no shape of this layout). It passed
again in the last call with the report of run F10 (grid 65.5% on Metal1 by the north-west ``VDD`` tap at 1.25 times the virus with glitches, 51.8% sustained, against 46.1% in 2.2; signal 48.4%).

Release 2.3: glitch power on the grid layout
--------------------------------------------

Run G23b is ``make glitch-power`` on the release 2.3 layout built by commit ``2d02974`` (the grid of attempt
DG3, placed and routed anew; DEF md5 ``493055767539``), from its own timed and zero-delay simulations, beside
the release sign-off and ``make ir-dynamic``. It fails its function rule::

    window              outputs  differ macro out  differ unknown nets  longer  most ps
    virus first           13263       0      1536       0            0       0        0
    sustained first       13263       0      1536       0        11465       2     6770
    fail: sustained first: 2 nets stay unknown over a clock period longer than without delays

Every register and SRAM read toggles as without delays in all four windows. At the start of the sustained
window the tracker's pipeline is unknown in the four-state netlist (review R4-5), and two XNOR outputs of its
datapath (``_007396_``, 11.78 us unknown, and ``_105097_``) stay unknown 6,770 and 6,669 ps longer than
without delays, against the rule's one clock period of 6,667 ps; about 2,000 nets of the same cone clear
6.2 to 6.6 ns later. Why their first known values arrive a cycle later with delays was not traced. The rule
is kept, so the run fails. The figures below come from the same windows with
``GLITCH_FLAGS=--power-after-failure`` (commit ``fa60db3``), which reports the power, IR and EM after a
failed check and still fails::

    group             timed     zero   glitch  share %  sign-off
    Total            268.88   216.62    52.26    19.44    215.90     (virus)
    Total            257.23   209.94    47.29    18.38              (sustained)
    virus x1.25    VDD      336.1     8.98   0.748    2.00  (817, 1939) um, north west
    virus x1.25    VSS      336.1     8.40   0.700    2.00  (1080, 885) um, centre
    sustained      VDD      257.2     7.01   0.584    2.00  (817, 1939) um, north west
    sustained      VSS      257.2     6.50   0.541    2.00  (1091, 884) um, centre
    the virus is the heavier load (+11.6 mW)

The lane groups hold 92.6% of the virus's glitch power and 96.9% of the sustained workload's, each with a
glitch share of 32 to 34%; the settling rule holds (each unit within 1 point between the two windows, the
correction 0.83 points). The SRAM ``$hold`` checks inside the windows stay within the SDF's limits (least margin 907 ps on the ring
macros against their 517 ps, 970 ps on the store macros against 649 ps). The electromigration steps ran after the failure as separate calls of the
same targets (``make em-grid`` with the glitch loads, ``make em-signal`` on the timed virus SAIF): grid 59.4%
(Metal1, north-west ``VDD`` feeder), signal 46.0%, taps 42.3 to 66.2 mA on ``VDD`` and 47.2 to 71.5 mA on
``VSS`` at 1.25 times the virus with glitches.
