Release 2.4: three RTL repairs and the layout that followed
===========================================================

Three faults were found in the RTL of release 2.3. None lost sample or visibility data, but each
broke a rule of the interface specification or the specification. All three repairs went into one
new layout run, and the flow needed two changes before that layout closed.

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

Sign-off
--------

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
slow and fast models pass (largest differences 15.2 and 8.3 ps within 3%). The cause in the model
writer was not traced.

The other figures: fill-frozen 20 of 20; macro clock lead 1.054 to 1.565 ns; ``lite_clk`` within
0.167 ns of ``clk``; clock-pin slew 119 ps (typical); scan 16 chains of 695 to 838, 159,132 capture
bits; BIST 5,387 cycles; reset, the three new benches and every other bench pass; static drop on
simulated power 0.464%/0.464% sustained and 0.594%/0.585% at 1.25 times the virus (272.2 mW), the
propagated bound 1.280%/1.392% sustained and 1.305%/1.418% virus; TopMetal2 closest pair 16 um;
electromigration of the signal nets 51.4% (a macro clock trunk) and of the grid 45.1% (Metal1 under
the north-west ``VDD`` tap's feeder), taps 34.2 to 54.7 mA on ``VDD`` and 38.3 to 57.2 mA on ``VSS``.

Glitch power
------------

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

Dynamic supply drop
-------------------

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

Whole DRC deck
--------------

Run D24 is ``make drc-full`` in the working build: the sign-off command's DRC with the kit's extra
rules on the working build's GDS, whose DEF is F14's (the two GDS files differ in their date
fields). It ran 862 rules in 84 minutes, beside runs F15 and Y24, and found no marker::

    PASS  drc          3 of 3 items passed, 5035 s
    deck ran 862 KLayout rules
