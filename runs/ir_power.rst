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
