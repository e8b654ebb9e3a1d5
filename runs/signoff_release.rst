Sign-off of release 1.0
=======================

Run F1 is ``make signoff`` on a clean checkout of commit ``8e224a9`` with an empty build folder: the flow
from synthesis to the ECO stage, the GDS and the views, the sign-off command with ``--record``, and then the
project's own checks. Its layout is L4 of the run table, byte for byte (same DEF).

The sign-off command::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    7 of 7 items passed, 87 s
    PASS  placement    3 of 3 items passed, 152 s
    PASS  bench        15 of 15 items passed, 156 s
    PASS  antenna      1 of 1 items passed, 220 s
    PASS  coverage     3 of 3 items passed, 269 s
    PASS  crossings    8 of 8 items passed, 316 s
    PASS  equiv        6 of 6 items passed, 326 s
    PASS  grid         7 of 7 items passed, 388 s
    PASS  parasitics   3 of 3 items passed, 545 s
    PASS  electrical   28 of 28 items passed, 547 s
    PASS  slack        60 of 60 items passed, 558 s
    PASS  corners      15 of 15 items passed, 586 s
    PASS  macros       11 of 11 items passed, 743 s
    PASS  exceptions   3 of 3 items passed, 887 s
    PASS  constrained  26 of 26 items passed, 888 s
    PASS  clocks       24 of 24 items passed, 888 s
    PASS  sdc          30 of 30 items passed, 889 s
    PASS  power        4 of 4 items passed, 1362 s
    PASS  rtl          7 of 7 items passed, 1622 s
    PASS  routing      5 of 5 items passed, 1827 s
    PASS  ir           2 of 2 items passed, 1873 s
    PASS  lvs          11 of 11 items passed, 2040 s
    PASS  drc          3 of 3 items passed, 2200 s
    PASS  mutants      2 of 2 items passed, 2736 s
    PASS  gatesim      22 of 22 items passed, 3919 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS xcorr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing to judge in this configuration (no ECO
freeze, no rebuilt views, one level, no project faults), and ``record`` was written by this run. The kit's
extra DRC rules and the density rules were not run, as at a release of over 10,000 cells
(``[decks] extra_rules = false``).

=================================  ================================================
Figure                             F1
=================================  ================================================
Setup slack, slow corner           +0.193 ns (``func``, ``bist``), +0.106 ns (``shift``)
Hold slack, fast corner            +0.061 ns in every mode
Virus power (one batch time)       161.4 mW
Static IR drop at that power       6.08 mV, 0.507%
DRC, router, antenna violations    0, 0, 0
Synthesized cells, placed cells    111,789, 132,743
Die                                3197.76 x 2131.92 um, 6,817,368.5 um2
Mutants, all and control           28 of 30, 16 of 20
Coverage, lines and branches       98.2%, 97.1%
=================================  ================================================

The project's own checks that followed all passed: ``make clocks`` (every mode and corner; least macro
clock lead 0.643 ns, ``lite_clk`` within 0.043 ns of ``clk``, clock-pin slew 108 ps at the typical corner),
``make timing`` (within 27 ps of sign-off everywhere), ``make check-views`` (14 checks), ``make checks``
(clock gates, BIST on the RTL and the layout netlist, scan shift through all 16 chains, scan capture of
170,052 bits, four-state reset of the RTL and both netlists, equivalence of both netlists, virus switching
by class, static IR of the sustained workload and the virus, TopMetal2 spacing) and ``make
check-floorplan``.

The release run
---------------

Run F2 is ``signoff run signoff/xcorr.toml --release`` in the same checkout after F1, with the figures
that F1 recorded in ``runs/signoff.csv``. The release bars leave nothing open and count no extra bench::

    PASS  gatesim      22 of 22 items passed, 3910 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=161.44 period_ns=6.6665 setup_slack_ns=0.10607 hold_slack_ns=0.061264 ...
    SIGNOFF PASS xcorr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The other 27 checks passed as in F1, with the same figures, in 65 minutes. ``record`` found every main
figure of F2 within 2% of F1's.


Sign-off of release 2.0
=======================

Run F3 is ``make signoff`` on a clean checkout of commit ``2720dbe`` with an empty build folder. Its
layout is L32-2 of the run table byte for byte (the same DEF), which sign-off run S1 had already passed
but for the record of the 1.0 figures. The whole run took 62 minutes on 15 cores, with a CI rehearsal
sharing the machine for its first half.

The sign-off command::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    7 of 7 items passed, 82 s
    PASS  placement    3 of 3 items passed, 98 s
    PASS  bench        15 of 15 items passed, 128 s
    PASS  antenna      1 of 1 items passed, 228 s
    PASS  crossings    8 of 8 items passed, 287 s
    PASS  equiv        6 of 6 items passed, 363 s
    PASS  coverage     3 of 3 items passed, 375 s
    PASS  grid         7 of 7 items passed, 435 s
    PASS  parasitics   3 of 3 items passed, 566 s
    PASS  electrical   28 of 28 items passed, 567 s
    PASS  slack        60 of 60 items passed, 571 s
    PASS  corners      15 of 15 items passed, 572 s
    PASS  exceptions   3 of 3 items passed, 1052 s
    PASS  constrained  26 of 26 items passed, 1053 s
    PASS  clocks       24 of 24 items passed, 1053 s
    PASS  sdc          30 of 30 items passed, 1053 s
    PASS  power        4 of 4 items passed, 1070 s
    PASS  macros       11 of 11 items passed, 1100 s
    PASS  rtl          7 of 7 items passed, 1285 s
    PASS  ir           2 of 2 items passed, 1308 s
    PASS  lvs          11 of 11 items passed, 1713 s
    PASS  routing      5 of 5 items passed, 1718 s
    PASS  drc          3 of 3 items passed, 1759 s
    PASS  mutants      2 of 2 items passed, 1965 s
    PASS  gatesim      22 of 22 items passed, 2272 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 10 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS xcorr: 30 passed; not applicable: frozen, rebuilt, levels, record

The project's own checks after it all passed: ``make clocks`` (least macro clock lead 0.793 ns at the slow
corner, ``lite_clk`` within 0.079 ns of ``clk``, clock-pin slew 130 ps at the typical corner), ``make
timing`` (within 3 ps of sign-off), ``make check-views`` (14 checks), ``make checks`` (clock gates, BIST on
the RTL and the routed netlist with both faults, scan shift through 16 chains and capture of 159,084 bits,
the four-state and random-start reset runs, equivalence, the virus's switching in 11 of 11 classes, static
IR of 1.936% under the sustained workload and 1.117% at 1.25 times the virus power, TopMetal2 spacing) and
``make check-floorplan``.

Run F4 is ``signoff run signoff/xcorr.toml --release`` in the same checkout after F3, with its own output
folder. The release bars leave nothing open, and the record check compares F4's figures with those that F3
wrote into ``runs/signoff.csv``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    7 of 7 items passed, 85 s
    PASS  bench        15 of 15 items passed, 104 s
    PASS  antenna      1 of 1 items passed, 233 s
    PASS  coverage     3 of 3 items passed, 257 s
    PASS  crossings    8 of 8 items passed, 292 s
    PASS  equiv        6 of 6 items passed, 294 s
    PASS  placement    3 of 3 items passed, 300 s
    PASS  grid         7 of 7 items passed, 377 s
    PASS  parasitics   3 of 3 items passed, 483 s
    PASS  electrical   28 of 28 items passed, 484 s
    PASS  slack        60 of 60 items passed, 492 s
    PASS  corners      15 of 15 items passed, 494 s
    PASS  exceptions   3 of 3 items passed, 735 s
    PASS  clocks       24 of 24 items passed, 737 s
    PASS  constrained  26 of 26 items passed, 737 s
    PASS  sdc          30 of 30 items passed, 744 s
    PASS  macros       11 of 11 items passed, 752 s
    PASS  rtl          7 of 7 items passed, 1240 s
    PASS  routing      5 of 5 items passed, 1339 s
    PASS  drc          3 of 3 items passed, 1395 s
    PASS  power        4 of 4 items passed, 1429 s
    PASS  ir           2 of 2 items passed, 1701 s
    PASS  lvs          11 of 11 items passed, 1743 s
    PASS  mutants      2 of 2 items passed, 1858 s
    PASS  gatesim      22 of 22 items passed, 2217 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 10 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS xcorr: 31 passed; not applicable: frozen, rebuilt, levels

It took 37 minutes. Its figures equal F3's: setup +0.135 ns (``func`` and ``bist``) and +0.603 ns
(``shift``) at the slow corner, hold +0.026 ns at the fast corner, 217.0 mW and 0.543% of static drop
under the virus, 117,006 synthesized cells, 98.1% of lines and 97.2% of branches covered, and 29 of 30 and
17 of 20 mutants caught.

Notes of both runs that say what was left out: the equivalence of the routed netlist is compared with
``scan_en`` and ``test_mode`` at 0, and 1,274 of its 46,858 compare points (lane product bits) rest on
20,000 random cycles rather than a proof; the kit's extra DRC rules and density were not run
(``[decks] extra_rules = false``); the macros are black boxes to DRC and LVS; power counts no glitches.


Sign-off of release 2.1
=======================

Run F5 is ``make signoff`` on a clean checkout of commit ``870c34a`` with an empty build folder. Its layout
is L21-1 of the run table byte for byte (the same DEF, which two rebuilds gave), on which the kit's whole
DRC deck had passed (run D21). The whole run took 90 minutes on 15 cores, with a CI rehearsal sharing the
machine for its second half. ``make checks`` now includes ``make ir-simulated`` (about 15 minutes) and
``make frames-count``, and ``make stage-timing`` follows ``make timing``.

The sign-off command::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 94 s
    PASS  placement    3 of 3 items passed, 143 s
    PASS  bench        15 of 15 items passed, 146 s
    PASS  antenna      1 of 1 items passed, 223 s
    PASS  equiv        6 of 6 items passed, 261 s
    PASS  coverage     3 of 3 items passed, 286 s
    PASS  crossings    8 of 8 items passed, 296 s
    PASS  grid         7 of 7 items passed, 376 s
    PASS  macros       11 of 11 items passed, 529 s
    PASS  parasitics   3 of 3 items passed, 631 s
    PASS  electrical   28 of 28 items passed, 632 s
    PASS  slack        60 of 60 items passed, 640 s
    PASS  corners      15 of 15 items passed, 642 s
    PASS  power        4 of 4 items passed, 924 s
    PASS  exceptions   3 of 3 items passed, 1153 s
    PASS  constrained  26 of 26 items passed, 1154 s
    PASS  clocks       24 of 24 items passed, 1154 s
    PASS  sdc          30 of 30 items passed, 1154 s
    PASS  rtl          7 of 7 items passed, 1202 s
    PASS  ir           2 of 2 items passed, 1241 s
    PASS  drc          3 of 3 items passed, 1699 s
    PASS  lvs          11 of 11 items passed, 1798 s
    PASS  routing      5 of 5 items passed, 1826 s
    PASS  mutants      2 of 2 items passed, 2095 s
    PASS  gatesim      22 of 22 items passed, 2601 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       5 of 5 items passed, 13 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS xcorr: 30 passed; not applicable: frozen, rebuilt, levels, record

Its figures: setup +0.081 ns (``func`` and ``bist``) and +1.315 ns (``shift``) at the slow corner, hold
+0.041 ns at the fast corner, 216.3 mW and 0.546% of static drop under the virus, 117,006 synthesized and
138,150 placed cells, 98.1% of lines and 97.2% of branches covered, 29 of 30 and 17 of 20 mutants caught,
and the five project faults caught. The worst setup path is ``m_axis_tready`` into the correction unit's
output slice.

The project's own checks that followed all passed: ``make clocks`` (least macro clock lead 0.871 ns,
``lite_clk`` within 0.090 ns of ``clk``, clock-pin slew 120 ps at the typical corner), ``make timing``
(within 4 ps of sign-off in every mode and corner), ``make stage-timing`` (the ECO's own view and its final
tables within 15 ps of sign-off on every figure under 1 ns), ``make check-views`` (14 checks), ``make
checks`` (clock gates, BIST on the RTL and the layout netlist with ``bist_done`` after 5,387 cycles, the
tracker's range, the overrun allowance, ``FRAMES`` through its wrap, scan shift through all 16 chains, scan
capture of 159,084 bits, four-state reset of the RTL and both netlists, equivalence of both netlists, virus
switching in 11 of 11 classes, frame pacing, the propagated IR bound at 1.932%, IR on simulated power at
0.534% sustained and 0.685% at 1.25 times the virus, TopMetal2 spacing 16 um) and ``make
check-floorplan``.

The release run
---------------

Run F6 is ``signoff run signoff/xcorr.toml --release`` in the same checkout after F5, with the figures that
F5 recorded in ``runs/signoff.csv``::

    PASS  drc          3 of 3 items passed, 1710 s
    PASS  gatesim      22 of 22 items passed, 2685 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       5 of 5 items passed, 13 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS xcorr: 31 passed; not applicable: frozen, rebuilt, levels

It took 45 minutes, and its figures equal F5's. The release bars run the kit's main DRC rules only, as F5
does; the extra rules ran in D21. Notes of both runs that say what was left out: the equivalence of the
routed netlist is compared with ``scan_en`` and ``test_mode`` at 0; the macros are black boxes to DRC and
LVS; density was not checked; power counts no glitches.


Sign-off of release 2.2
=======================

Run F7 is ``make signoff`` on a clean checkout of commit ``30ab17b`` with an empty build folder. The flow
rebuilt the layout of release 2.1 byte for byte (the same DEF as L21-1 and F5), so the kit's whole DRC deck
of run D21 holds for it. ``make signoff`` now ends with ``make em-signal`` and ``make em-grid``. The whole
run took 100 minutes on 15 cores, with the timed simulations of run G22 sharing the machine.

The sign-off command gave the same verdicts and figures as F5::

    PASS  power        4 of 4 items passed, 1440 s
    PASS  drc          3 of 3 items passed, 1897 s
    PASS  lvs          11 of 11 items passed, 1945 s
    PASS  routing      5 of 5 items passed, 1966 s
    PASS  ir           2 of 2 items passed, 2094 s
    PASS  mutants      2 of 2 items passed, 2326 s
    PASS  gatesim      22 of 22 items passed, 2790 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       5 of 5 items passed, 11 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS xcorr: 30 passed; not applicable: frozen, rebuilt, levels, record

Setup +0.081 ns (``func`` and ``bist``) and +1.315 ns (``shift``), hold +0.041 ns, 216.3 mW and 0.546% of
drop under the virus, 117,006 synthesized cells; ``runs/signoff.csv`` came out unchanged. Every project
check after it passed: ``make clocks``, ``make timing``, ``make stage-timing`` (within 30 ps under 1 ns),
``make check-views`` (14 checks), ``make checks`` (with IR on simulated power at 0.534% sustained and 0.685%
at 1.25 times the virus), ``make check-floorplan``, ``make em-signal`` (worst 48.4%) and ``make em-grid``
(worst 32.1%)::

    ir-simulated: PASS
    em-signal: PASS (worst ratio 48.4% on macro_clock_ring_4_net)
    em-grid: PASS

Run F8 is ``signoff run signoff/xcorr.toml --release`` in the same checkout after F7::

    PASS  faults       5 of 5 items passed, 15 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS xcorr: 31 passed; not applicable: frozen, rebuilt, levels

It took 34 minutes. The notes of both runs say what the sign-off command leaves out, as for 2.1: the
equivalence of the routed netlist is compared with ``scan_en`` and ``test_mode`` at 0, the macros are black
boxes to DRC and LVS, density was not checked, and its power counts no glitches (run G22 measures them).

Sign-off of release 2.3
=======================

Run F9 is ``make signoff`` on a clean checkout of commit ``88c1311`` with an empty build folder, the first
commit whose flow builds the decap-filled layout. It built the layout of run D23 (DEF md5
``1e00cbf73d7a``; the GDS differs only in the date fields of its 360 structures) in 144 minutes beside
other work. The release commit ``14e71a5`` keeps that flow and sign-off configuration; it adds ``make
ir-dynamic`` and the change that takes the decap cells out of the propagated bound's grid analysis.

The sign-off command gave SIGNOFF PASS, 30 passed and 4 not applicable (``frozen``, ``rebuilt``,
``levels``, ``record``), with the figures of release 2.2 but for the power, which gains the decap cells'
0.096 mW of leakage, and the static drop::

    PASS  lvs          11 of 11 items passed, 2032 s
    PASS  drc          3 of 3 items passed, 2517 s
    PASS  ir           2 of 2 items passed, 2991 s
          drop/VDD 0.6145 % (at most 1.6), 7.37 mV at _126435_ (1719.84, 1168.44)
          drop/VSS 0.56508 % (at most 1.6), 6.78 mV at clkbuf_3_0_0_clk (442.8, 1315.83)
    figures: power_mw=216.38 setup_slack_ns=0.081101 hold_slack_ns=0.041144
    SIGNOFF PASS xcorr: 30 passed; not applicable: frozen, rebuilt, levels, record

In release 2.2 the static drop read 0.538% (``VDD``) and 0.546% (``VSS``) on the same grid and currents.
The grid analysis joins each decap cell's supply pins to the rails (its network grows from 1.33 to 2.34
million resistors a rail) and reads more drop with them, although their metal can only add to the rails'.
The limit holds either way.

Of the project's checks that followed, ``make fill-frozen`` (20 of 20 items, no change against the
plain-fill layout), ``make clocks``, ``make timing``, ``make stage-timing``, ``make check-views`` (14
checks), ``make check-floorplan``, ``make em-signal`` (48.4%) and ``make em-grid`` (39.4% on Metal1 by the
north-west ``VDD`` tap, against 32.1% in 2.2, read on sign-off's currents with the decap cells' pins) passed.
``make checks`` failed in one step, ``make ir-sustained``, the propagated bound of the static drop::

    sustained  VDD      466.0    30.87   2.573    2.00  (1089, 880) um, centre, ...product_im[9]$_DFF_P_  over
    virus      VDD      479.0    31.49   2.624    1.60  (1089, 880) um, centre, ...product_im[9]$_DFF_P_  over
    ir-sustained: FAIL

In 2.2 the same bound read 1.829% on ``VDD`` and 1.932% on ``VSS``; here ``VSS`` was unchanged and ``VDD``
rose by 41%. Taking the decap cells out of the analysis before the grid is solved gives 1.829% and 1.932%
again (``scripts/grid_without_decap.tcl``), which the release commit does for the bound alone. A first
version took them out of the simulated-power analyses too; their networks then no longer matched sign-off's
currents, which the grid electromigration check reads, and it failed (3,090 ``VDD`` via rows not in the
network), so those keep the decap cells as sign-off does. A first ``make glitch-power`` on this layout had
failed its grid electromigration step for another reason: it was given the sign-off report of run P23, whose
decap cells stand elsewhere.

Run F10 is ``signoff run signoff/xcorr.toml --release`` on commit ``098c340`` in the same checkout, after
F9 (35 minutes). That commit's sign-off inputs (flow, constraints, configuration and record) equal the
release commit's, which changes only project scripts that the sign-off command does not read::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS xcorr: 31 passed; not applicable: frozen, rebuilt, levels

Run F11 is the project checks that the release commit changed (``make ir-simulated``, ``make
ir-sustained``, ``make em-grid``), on the release commit in the same checkout, after F10 (41 minutes, a
first attempt having stopped when the disk filled). All three passed::

    sustained    VDD      210.2     7.11   0.592    2.00  (1734, 1168) um
    virus x1.25  VDD      271.1     9.30   0.775    2.00  (1727, 1169) um
    ir-simulated: PASS
    sustained  VDD      466.0    21.95   1.829    2.00  (1114, 1024) um
    sustained  VSS      466.0    23.19   1.932    2.00  (1441, 816) um
    ir-sustained: PASS
    Metal1         39.4 VDD    537.36  2090.68      0.1417     0.26 um     0.360
    em-grid: PASS

Sign-off of the release 2.3 grid layout
=======================================

The dynamic supply drop of the first release 2.3 layout missed its target, and three grid attempts followed
(``runs/ir_dynamic.rst``, DG1 to DG3). Commit ``2d02974`` builds the grid of DG3: even TopMetal1 slots
across the core but for the store corridor, a narrow east edge pair with ``VDD`` outside, and rail stacks
of eight cuts. The placer's routing estimate reads the grid's via stacks, so the block is placed, its clock
trees built and routed anew by the same flow; the RTL, testbench, outline, macros, pins and limits are
2.2's. Its layout has DEF md5 ``493055767539`` (GDS md5 ``ef4daa4e2158``), the same cells and nets as DG3.

Run F12 is ``make signoff`` on a clean checkout of ``2d02974`` with an empty build folder, in two calls:
``make gds views final-picture`` (12 minutes), and ``make signoff`` after it (79 minutes beside other work),
a first call of ``make signoff`` having been stopped when the machine ran out of memory during its power
check (the sign-off command's process was killed; that run was discarded and the build folder emptied
again). The sign-off command gave SIGNOFF PASS, 30 passed and 4 not applicable (``frozen``, ``rebuilt``,
``levels``, ``record``)::

    PASS  lvs          11 of 11 items passed, 1587 s
    PASS  drc          3 of 3 items passed, 1740 s
    PASS  routing      5 of 5 items passed, 1844 s
    PASS  ir           2 of 2 items passed, 2325 s
          drop/VDD 0.46867 % (at most 1.6), 5.62 mV at u_ring_buffer.g_macro[3].u_sram.a_dout[10]$_DFF_P_
          drop/VSS 0.45308 % (at most 1.6), 5.44 mV at _133365_
    figures: power_mw=215.9 setup_slack_ns=0.061329 hold_slack_ns=0.044205 cell_area_um2=1.9949e+06
    SIGNOFF PASS xcorr: 30 passed; not applicable: frozen, rebuilt, levels, record

Setup slack is +0.061 ns in ``func`` and ``bist`` at the slow corner (+0.976 ns in ``shift``), hold +0.044
ns at the fast corner, 215.9 mW, 0 router violations, 0 opens and shorts, 9.15 m of wire. The static drop
fell from 0.615% to 0.469% on ``VDD`` with the stacks and slots. Every project check that followed passed:
``make fill-frozen`` (20 of 20 items, no change against the plain-fill layout), ``make clocks`` (``lite_clk``
against ``clk`` 0.161 ns slow, macro clock lead from 1.106 ns, clock-pin slew 134 ps typical), ``make
timing`` (the flow's slack within 3 ps of sign-off), ``make stage-timing`` (within 30 ps; the ECO stage's
own ``bist`` setup 29 ps under sign-off's), ``make check-views`` (14 checks), ``make checks`` (scan, reset,
BIST, gates, tracker range, overrun, ``FRAMES``, equivalence, virus classes, frame pacing, TopMetal2 spacing
with the closest wide pair 16 um apart, static IR on simulated power 0.447%/0.445% sustained and 0.574%/0.568%
at 1.25 times the virus, and the propagated bound 1.386%/1.474% sustained and 1.405%/1.501% on the virus
against 2.2's 1.829%/1.932%), ``make check-floorplan``, ``make em-signal`` (46.0% on a macro clock trunk)
and ``make em-grid``::

    Metal1         54.8 VDD    528.25  2067.66      0.2413     0.44 um     0.440
    Metal5         27.1 VSS   2188.78    52.68      1.0820     2.00 um     4.000
    TopMetal1      12.6 VSS    600.09  2099.96     56.6750    30.00 um   450.000
    Via1            8.9 VDD    529.13  2090.18      0.2859      8 cuts     3.200       71.5
    em-grid: PASS

The grid's worst electromigration ratio rose from 39.4% to 54.8%, at the same place as in release 2.3: the
Metal1 rail under the north-west ``VDD`` tap's feeder, whose stacks now have eight cuts. Why the rail there
carries more was not traced; the limit holds.

Run F13 is ``signoff run signoff/xcorr.toml --release`` on commit ``bfbed5d`` in the same checkout, after F12
(45 minutes, beside a CI rehearsal). That commit adds F12's record and the two script changes of the
dynamic-drop and glitch-power runs, which the sign-off command does not read::

    PASS  faults       5 of 5 items passed, 9 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS xcorr: 31 passed; not applicable: frozen, rebuilt, levels

A rehearsal of CI on commit ``af0e727`` (``.ci/run`` on a clean clone with an empty HOME, beside F13) passed
20 of 20 steps in 32.9 minutes: flow 603 s, layout sign-off 1,261 s (1,804 s in the rehearsal of the first
2.3 layout), equivalence 248 s.
