Release 2.4: three RTL repairs and the layout that followed
===========================================================

Three faults were found in the RTL of release 2.3. None lost sample or visibility data, but each
broke a rule of the interface specification or the specification. All three repairs went into one
new layout run, and the flow needed two changes before that layout closed. That layout (L24-4) was
signed off, but two project checks of ``make signoff`` failed on it, ``stage-timing`` and
``check-views``. Both were traced to their causes and mended, which changed the ECO stage, and the
release layout is the second one (L24-5), from the same routing stage.

The faults and their benches
----------------------------

Each fault got a top-level bench of its own, written from the specification and the fault reports
without the RTL, and run by ``make test`` and ``make checks``. On the RTL of release 2.3 each fails
for its fault. On commit ``b0d48b8`` (the repairs) each passes.

============================  ==========================================  ===============================
Bench                         Release 2.3 RTL                             Repaired RTL
============================  ==========================================  ===============================
``make framing-burst``        9 of 10 cases fail: 31 one-beat sets count  10 of 10 cases, every count
                              30, 40 count 35, 100 count 65               exact within 4 ``clk`` cycles
``make loop-gain-update``     a write of 3 at +1,832 cycles after the     352 trials, each the phases
                              header, and ``lite_rst_n`` at +1,828 and    of one gain
                              +1,829, give phases of two gains
``make bist-reset``           288 ``bist_switch_idle`` failures, 384      0 faults, ``bist_done`` 5,387
                              faults of the bench's own pin monitor       cycles after ``rst_n`` rises
============================  ==========================================  ===============================

Framing errors crossed to ``lite_clk`` on one toggle, which can flip only every second ``clk``
cycle, through a backlog that stopped at 15. A burst of one-beat sets gives one error a cycle, so
after 30 cycles every second error was lost. Ingress now flips two toggles in turn, and ``csr``
samples both and adds up to two at an edge.

The tracker read ``LOOP_GAIN`` in every cycle of the loop that moves the four site phases, one site
a cycle, so a write or a lite reset in those four cycles split the update. The gain is now copied
with the beacon table at the drain start.

The memory BIST's asynchronous reset cleared ``BIST_EN`` in the same instant as ``BIST_MEN``, which
can be the cycle after an access. ``BIST_EN`` is now the OR of the state flip-flop and a copy of it
one edge later that has no reset, so it falls one edge after the rest of the bus, at a reset and at
the normal end of the March alike. The macros' other control pins are sampled only at the clock
edge, and their only rule across cycles is the one on ``BIST_EN``.

The sign-off command's bench, coverage and mutant runs on the repaired RTL (run FN24, ``signoff run
--only lock,design,bench,coverage,mutants``): bench 15 of 15, lines 98.1%, branches 97.0%, mutants
29 of 30 and 17 of 20 control, the same four survivors as before.

Layout runs
-----------

Run L24-1 is the flow on the repaired RTL with release 2.3's scripts. Synthesis gave 117,007 cells
(one more than 2.3). The ECO stage ended 0.684 ns short of setup, TNS -13.4 ns::

    Startpoint: s_axis_tvalid (input port clocked by clk)
    Endpoint: u_ingress.boundary_batch[15]$_DFFE_PP0P_
     ...   3.000    6.374 ^ input external delay
     ...   (16 inverters of distance, x 56 um to x 2,850 um)
                                    -0.684   slack (VIOLATED)

``boundary_batch``, the strobe stamp's batch counter, is enabled by the west stream's handshake,
which leaves 3.67 ns inside the block, but its readers are the batch sequencer's queue and
comparator in the east. The placer put it beside them, 2.9 mm from the ports. Release 2.3 had it at
x 2,580 um, with 0.205 ns to spare at placement, so the structure had always been marginal. The
repair at global route took that end to be out of reach and stopped early, which left paths in
lane group 1 at -0.37 ns as well.

The placement stage now holds ``boundary_batch`` and the two framing toggles (read by ``csr``) just
east of the ring column at the stream's mouth through global placement, as it already holds the
macros' read capture flip-flops. The wires to their readers then get the whole cycle.

Run L24-2, with that change, placed at +0.361 ns (L24-1: -1.075 ns), but the global route after
the repair listed four gcell edges of no capacity with one wire each, and the stage stopped::

    violation type: Vertical congestion
        srcs: net:u_vis_store.g_macro\[6\].u_sram.dout\[44\]
        comment: capacity:0 usage:1 congestion:1
        bbox = (2736.0000, 1418.4000) - (2743.2000, 1425.6000) on Layer -

All four lie on store macro edges, where a pin in the row beside the macro is reached over the
macro on Metal5. The router's table by layer showed no overflow, and a whole second global route
listed the same four edges. Run L24-3 (a trial at four threads, not kept) let the detailed router
take them: 0 violations. The routing stage now passes such entries (capacity 0, usage 1, on a
macro) to the detailed router and then requires its DRC reports to be empty. Any other entry still
stops the stage. The gate was seen to fail on a report with a real overflow and on a DRC report
with a violation.

Run L24-4 is the release layout (commit ``cf92fdb``, eight threads). The stages' own timing on the
final layout, with each corner's parasitics:

==========  ===========  ===========  ===========  ===========
Run         Setup func   Setup shift  Hold         Router DRC
==========  ===========  ===========  ===========  ===========
2.3 (F12)   +0.061       +0.976       +0.044       0
L24-1       -0.684       n/a          +0.041       0
L24-4       +0.060       +0.903       +0.030       0
==========  ===========  ===========  ===========  ===========

The DEF md5 of L24-4 is ``fcacbe19b95e``, with 1,999,393 um2 of movable cells after the ECO stage.
``make overflow`` lists the four macro-edge edges and fails on them.

Sign-off of the first layout
----------------------------

Run F14 is ``make signoff`` on a clean checkout of ``ecc7f2f`` with an empty build folder and an
empty HOME. The flow rebuilt L24-4 byte for byte (DEF md5 ``fcacbe19b95e``). The sign-off command
gave SIGNOFF PASS, 30 passed and 4 not applicable::

    setup/func/slow_1p08V_125C 0.16017 ns, u_vis_store.rmw_macro[9]$_DFF_P_/Q to u_vis_store.macro_din[31]$_DFFE_PP_/D
    recovery/shift/slow_1p08V_125C 0.94766 ns, bist_mode to u_vis_store.macro_wen[1]$_DFF_PP0_/RESET_B
    hold/func/fast_1p32V_m40C 0.028498 ns, u_fringe_tracker.site_phasor[46]$_DFFE_PP1P_/Q to u_correction.phasor[107]$_DFFE_PP0P_/SCD
    drop/VDD 0.47292 % (at most 1.6), 5.67 mV; total 217.2 mW on the run test=virus

Every project check after it passed but two. ``make timing`` put the flow's slack within 2 ps of
sign-off's in every mode and corner, but ``make stage-timing`` failed::

    eco             func  slow        0.060 (-0.100) *      0.152 (+0.003)        0.099 (-0.068) *      0.207 (+0.002)
    final           func  slow        0.060 (-0.100) *      0.152 (+0.003)        0.118 (-0.049) *      0.208 (+0.003)
    final           shift slow        0.903 (-0.045) *      0.152 (+0.003)       11.872 (-0.016)        0.208 (+0.003)
    stage-timing: FAIL, 10 figures of routed stages under 1.0 ns differ from sign-off by over 30 ps (marked *)

The two differ in their parasitics only: ``make timing`` times the final layout on the views'
SPEF, the extraction that sign-off also reads, and the stages time it on the layout tool's own
extraction. On sign-off's worst path the stage reads the data path 90 ps slower (5.960 against
5.870 ns) and the launch and capture clocks 27 and 23 ps later, 1.5% and 0.7%. That tool's extractor
was measured before at a median 5.3% more capacitance, about 15% on short nets
(``runs/flow_correlation.rst``). On the 2.3 layout the same check passed within 29 ps.

``make check-views`` failed one of its 14 checks::

    FAIL  Liberty typical timing: 2 problems, 494 setup and clock-to-output figures compared
            setup s_axil_araddr[4] lite_clk rise rise: model 0.276 ns, timer 0.265 ns
            setup s_axil_araddr[11] lite_clk rise rise: model 0.408 ns, timer 0.395 ns

The model's figure is its table at zero transitions, and the check's limit is 3% or 10 ps. The
slow and fast models pass (largest differences 15.2 and 8.3 ps within 3%). The cause is in the
next section.

The other figures: fill-frozen 20 of 20; macro clock lead 1.054 to 1.565 ns; ``lite_clk`` within
0.167 ns of ``clk``; clock-pin slew 119 ps (typical); scan 16 chains of 695 to 838, 159,132 capture
bits; BIST 5,387 cycles; reset, the three new benches and every other bench pass; static drop on
simulated power 0.464%/0.464% sustained and 0.594%/0.585% at 1.25 times the virus (272.2 mW), the
propagated bound 1.280%/1.392% sustained and 1.305%/1.418% virus; TopMetal2 closest pair 16 um;
electromigration of the signal nets 51.4% (a macro clock trunk) and of the grid 45.1% (Metal1 under
the north-west ``VDD`` tap's feeder), taps 34.2 to 54.7 mA on ``VDD`` and 38.3 to 57.2 mA on ``VSS``.

Glitch power on the first layout
--------------------------------

Run G24 is ``make -j4 glitch-power`` in the working build of the same layout. Its function rule,
which failed on the 2.3 layout (two tracker nets unknown a period longer with delays), passes::

    window              outputs  differ macro out  differ unknown nets  longer  most ps
    virus first           13267       0      1536       0            0       0        0

The virus draws 266.43 mW with delays against 217.91 mW without (glitches 18.21% of the timed
power), the sustained workload 254.82 against 211.32 mW (17.07%). Static drop with glitches is
0.786% ``VDD`` and 0.713% ``VSS`` at 1.25 times the virus (333.0 mW) and 0.607% and 0.554% under
the sustained workload. The target's first electromigration step stopped because the working
build held no sign-off report. F14's sign-off folder was copied in (same DEF), and the two
electromigration steps were run again as the target runs them: grid 57.8% (Metal1, 1.25 times
the virus with glitches), signal 51.4%, taps 41.8 to 67.0 mA on ``VDD`` and 46.7 to 70.8 mA on
``VSS``. The power analysis ran without the sign-off report, which only adds a column of sign-off's
groups to one table.

Dynamic supply drop on the first layout
---------------------------------------

Run Y24 is ``make ir-dynamic`` in the working build of the same layout. Its peak check failed
at first on the fast corner's virus cycles 1062 and 1350::

    cycle  peak ps  peak mA  mean mA  window
     1062     4967   2013.6    308.3  NONE
    FAIL: the peak of cycle 1062 lies 4967 ps after the port's edge, outside the clock arrivals

Both peaks lie 1,634 ps after the port's falling edge, inside the falling clock's arrivals (954 to
1,730 ps), but the check looked for a falling-edge peak only in the half period before the
cycle's rising edge. Commit ``c61383f`` takes the falling edge on either side; the run without
delays, whose peaks lie 7 to 11 ps after the rising edge, still fails the check, as it must. After
the fix the events of all four cases were made again from the same simulations. The selection
runs, the timed dumps and the events were then held by ``make -o`` while the solves, proofs, split
and report ran, because the make rules would otherwise have run the selection simulations again
for a script change that does not touch them.

With decap, at 1.25 times the virus current with glitches and under the sustained workload:

=====================  =====================  =====================
Case                   Y23b (2.3)             Y24 (2.4)
=====================  =====================  =====================
Virus, typical         9.57% (114.8 mV)       10.32% (123.8 mV)
Virus, fast            13.55% (178.8 mV)      14.79% (195.3 mV)
Sustained, typical     7.99%                  7.95% (95.3 mV)
Sustained, fast        11.81%                 11.65% (153.8 mV)
=====================  =====================  =====================

The virus's worst cell is ``u_correction.skid_data[11]`` at (3116, 913) um on the east core
edge in both corners, and the sustained workload's lies in lane group 2 at (251, 81) um. The
split at the fast worst, static at its peak bin, gives 222.4 mV: ``VDD`` 127.9 mV (Metal1 48.2,
TopMetal1 24.1, rail stacks 41.4) and ``VSS`` 94.6 mV (Metal1 31.3, TopMetal1 23.9, stacks 27.3).
The charge check holds within 0.72% in every region, the half step moves the peak 1.18%, the RC
step is within 0.183%, zero capacitance within 0.0000 uV, and 24 of 24 corrupted inputs stop the
run. The decap fill holds 132,274 cells, 4.243 nF at the typical corner. ``make check-views``
passes the power model written by this run.

Whole DRC deck on the first layout
----------------------------------

Run D24 is ``make drc-full`` in the working build: the sign-off command's DRC with the kit's extra
rules on the working build's GDS, whose DEF is F14's (the two GDS files differ in their date
fields). It ran 862 rules in 84 minutes, beside runs F15 and Y24, and found no marker::

    PASS  drc          3 of 3 items passed, 5035 s
    deck ran 862 KLayout rules

The two failed checks
---------------------

The stages' own timing. On the routed DEF of L24-4 the layout tool's extractor gives the nets 5.7%
more capacitance than OpenROAD's at the median (9% at 2 to 4 fF, under 1% above 64 fF, run X24),
and the ECO repairs and reports on the layout tool's extraction. The ECO's worst path, lane group
2's ``local_half`` to ``product_re[15]``, read +0.060 ns there and +0.181 ns on OpenROAD's SPEF in
the same session. The stages that extract in the layout tool now scale its capacitance by 0.946,
the median's inverse; on L24-4's database that took the worst stage figure from 0.100 ns below
sign-off's to 17 ps below and 24 ps above. The ECO's closing summary also read port budgets placed
before its clock-pin slew buffers, and now reads the constraints again after its last extraction
(commit ``a86efcc``). ``runs/flow_correlation.rst`` (section Release 2.4) has the measurement, the
trials and the stage table.

The timing model. The model writer characterizes each input with every other input at the end of
its transition axis, which is the pin's ``max_transition`` in the model (2.48 to 2.51 ns). On the
register decode, where the read address bits meet in one gate, the timer's slew merge then takes
the other bits' slow edges. With every other input set that way, the timer gives the model's setup
on every read address figure within 0.1 ps (run V24)::

    s_axil_araddr[11] rise: model 0.40804 ns, timer 0.39520 ns with quiet inputs,
                            0.40793 ns with the other inputs at their axis ends

The model is pessimistic there by up to 15.2 ps (slow), which is safe for setup, and nothing else
differs. The port timing for the view check is now taken with the other inputs as the model writer
holds them, and again with quiet inputs; ``check_views.py`` holds the model to the first within 3%
or 10 ps and fails where it lies under the second by more than that, so an optimistic model still
fails (commit ``01c0a9d``). The changed check was seen to fail on a report with one quiet-input
figure raised above the model and on an unread line. On L24-4's views it passes 14 of 14.

The second layout
-----------------

Layout L24-5 is L24-4's routing stage (DEF md5 ``cbf1ec87b70c``, unchanged) through the changed
ECO stage, at eight threads. The ECO started at +0.064 ns on its scaled extraction, where L24-4's
started at -0.023 ns, made a smaller repair and ended at +0.078 ns. Sign-off's slack check on it
(run T24, ``signoff run --only slack``) gave setup +0.065 ns and hold +0.034 ns, and ``make
stage-timing`` passed within 24 ps. The DEF md5 of L24-5 is ``735dd4845ff0``.

Sign-off of the release layout
------------------------------

Run F16 is ``make signoff`` on a clean checkout of ``a86efcc`` with an empty build folder and an
empty HOME. The flow rebuilt L24-5 byte for byte (DEF md5 ``735dd4845ff0``). The sign-off command
gave SIGNOFF PASS, 30 passed and 4 not applicable::

    setup/func/slow_1p08V_125C 0.064555 ns, u_vis_store.g_macro[5].u_sram.code_capture[0]$_DFF_P_/Q to u_vis_store.g_macro[5].u_sram.bist_fail$_DFFE_PP_/D
    recovery/shift/slow_1p08V_125C 0.94767 ns, bist_mode to u_vis_store.macro_wen[1]$_DFF_PP0_/RESET_B
    hold/func/fast_1p32V_m40C 0.034464 ns, s_axil_awaddr[3] to u_csr.aw_word[1]$_DFFE_PP0P_/D
    drop/VDD 0.47267 % (at most 1.6), 5.67 mV at _148312_ (1346.99, 1039.17); total 217 mW on the run test=virus

Every project check after it passed::

    timing: PASS                 (largest difference from sign-off +0.003 ns)
    stage-timing: PASS, routed stages within 30 ps of sign-off on every figure under 1.0 ns
    check-views: PASS, 14 checks
    em-signal: PASS (worst ratio 51.4% on macro_clock_ring_4_net)
    em-grid: PASS

The other figures: fill-frozen 20 of 20; macro clock lead 1.057 to 1.475 ns; ``lite_clk`` within
0.150 ns of ``clk`` (0.093 ns fast); clock-pin slew 119 ps (typical); scan 16 chains of 695 to 838,
159,132 capture bits; BIST 5,387 cycles; reset, the three new benches and every other bench pass;
static drop on simulated power 0.463%/0.464% sustained and 0.593%/0.585% at 1.25 times the virus
(272.0 mW), the propagated bound 1.280%/1.391% sustained and 1.305%/1.418% virus; TopMetal2 closest
pair 16 um; electromigration of the signal nets 51.4% and of the grid 45.1% (Metal1 under the
north-west ``VDD`` tap's feeder), taps 34.2 to 54.6 mA on ``VDD`` and 38.2 to 57.2 mA on ``VSS``.
The view check's largest difference is 9.6 ps, on a clock-to-output figure, and the model lies at
most 15.2 ps above the quiet-input setup figures. The fill holds 106,693 ``decap_8`` and 25,604
``decap_4`` cells (L24-4: 106,666 and 25,608), and 139,301 cells are placed besides fill and decap.

Run F17 is ``signoff run signoff/xcorr.toml --release`` in the same checkout on commit ``ebbec8c``,
which adds F16's record: SIGNOFF PASS, 31 passed, 3 not applicable, record 20 of 20, in 56 minutes
beside runs D24b, G24b and Y24b.

Run G24b is ``make -j4 glitch-power`` in the working build of L24-5, with F16's sign-off folder
copied in for its electromigration step. It passes, function rule included::

    window              outputs  differ macro out  differ unknown nets  longer  most ps
    virus first           13267       0      1536       0            0       0        0
    sustained first       13267       0      1536       0        11814       0     6350

The virus draws 266.33 mW with delays against 217.76 mW without (glitches 18.24%), the sustained
workload 254.72 against 211.18 mW (17.10%), within 0.1 mW of run G24. Static drop with glitches is
0.786% ``VDD`` and 0.713% ``VSS`` at 1.25 times the virus (332.9 mW) and 0.607% and 0.554% under the
sustained workload; electromigration of the grid 57.8% (Metal1, 1.25 times the virus with
glitches), of the signal nets 51.4%, taps 41.8 to 67.0 mA on ``VDD`` and 46.7 to 70.8 mA on ``VSS``.

Run Y24b is ``make ir-dynamic`` from scratch in the working build of L24-5, after ``make
ir-simulated``. With decap, at 1.25 times the virus current with glitches and under the sustained
workload:

=====================  =====================  =====================
Case                   Y24 (first layout)     Y24b (release)
=====================  =====================  =====================
Virus, typical         10.32% (123.8 mV)      11.83% (142.0 mV)
Virus, fast            14.79% (195.3 mV)      13.89% (183.3 mV)
Sustained, typical     7.95% (95.3 mV)        9.28% (111.4 mV)
Sustained, fast        11.65% (153.8 mV)      11.59% (153.0 mV)
=====================  =====================  =====================

The virus's typical worst is ``clkbuf_6_49_0_clk``, a ``buf_16`` of the clock tree in the east
logic at (2785, 1079) um, and its fast worst ``clkbuf_leaf_10__001577_``, a leaf buffer of lane
group 2's gated clock at (38, 59) um, the south-west corner. Both cells sit where they sat in
L24-4 with the same size, so the change comes from the currents of the kept cycles around them
after the ECO's different repair. The split at the fast worst, static at its peak bin, gives 201.4
mV: the rail stacks 65.7, TopMetal1 47.9, TopMetal2 36.0 and Metal1 28.6 mV, the rest in the top
vias. The proofs pass (RC step 0.183%, zero capacitance 0.0000 uV, 24 of 24 corrupted inputs stop
the run), the charge check holds within 0.72% in every region, the run without delays fails the
peak check as it must, and the split adds up at all 18 cell rails. Halving the 10 ps step moves
the peak of segment 0 by 5.90% (126.1 against 134.1 mV), where Y24 moved 1.18%, so the reported
figures may read a few percent low. The decap fill holds 132,297 cells, 4.244 nF at the typical
corner. ``make check-views`` passes the power model written by this run.

Run D24b is ``make drc-full`` in the working build of L24-5: the sign-off command's DRC with the
kit's extra rules on the working build's GDS, whose DEF is F16's. It ran 862 rules in 81 minutes,
beside runs F16, G24b and Y24b, and found no marker::

    PASS  drc          3 of 3 items passed, 4853 s
    deck ran 862 KLayout rules

A first start beside F16 was stopped after half an hour, because F16's own DRC and the dynamic
solves ran at the same time and the machine's free memory fell to 5 GB. It gave no result.
