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
