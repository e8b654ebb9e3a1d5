Layout L26-2: release 2.4's RTL laid out again, with the two layout faults mended
==================================================================================

Release 2.4's layout (L24-5) read a higher dynamic supply drop than release 2.3's and listed four
global-route overflow entries (``runs/layout25.rst``). Commit ``e323e30`` mended both at their causes
in a candidate layout, L25-1, which failed three other checks: ``make clocks``, ``make
stage-timing`` and the function rule of ``make glitch-power``. This record covers the causes of
those three, the flow changes of commit ``e2307da`` and its layout L26-2, which is release 2.5's
layout. The RTL, testbench, grid, outline, macros, pins and limits are release 2.4's.

``lite_clk`` against ``clk``
----------------------------

The clock-tree stage builds ``lite_clk``'s tree alone and then puts buffers at its root until its
mean insertion delay, on the estimated wires, lies within half the 0.2 ns limit of ``clk``'s. Routing
then adds more to the large ``clk`` tree than to the short ``lite_clk`` one:

==========  ==================================  =================================  ==========
Layout      Estimates at the tree (lite, clk)   Routed, slow corner (lite, clk)    Difference
==========  ==================================  =================================  ==========
L24-5       3.440, 3.459 ns (24 buffers)        3.682, 3.848 ns                    0.167 ns
L25-1       3.308, 3.372 ns (22 buffers)        3.554, 3.805 ns                    0.251 ns
L26-2       3.444, 3.345 ns (22 buffers)        3.643, 3.707 ns                    0.064 ns
==========  ==================================  =================================  ==========

Routing added 0.39 and 0.43 ns to ``clk``'s mean and 0.24 and 0.25 ns to ``lite_clk``'s, a
difference of 0.15 to 0.19 ns. The stage now aims ``lite_clk`` 0.08 ns past ``clk``'s mean on the
estimates (``lite_clock_lead``), stops within half a buffer's step of the aim, and stops the run if
40 buffers fall short. On L26-2 ``make clocks`` reads 0.064 ns (slow), 0.075 ns (typical) and 0.055
ns (fast).

The routed stages' extraction
-----------------------------

On L25-1 the ECO's and the final summary's ``shift`` setup at the slow corner read 0.456 ns against
sign-off's 0.416 ns. That path runs from ``bist_mode`` through 40 buffers of 20 to 95 fF nets to a
reset pin. The routed stages scaled the layout tool's extracted capacitance by one factor, 0.946.
``scripts/extractor_ratio.py`` compares the layout tool's SPEF of L25-1 (ECO stage) with
sign-off's typical SPEF, net by net (140,794 nets in both), by the layout tool's total:

==========  =======  ================  ==========
Net, fF     Nets     Median ratio      p10 to p90
==========  =======  ================  ==========
0.27        3,554    1.2395            1.11 to 1.44
0.71        16,129   1.2152            1.05 to 1.38
1.41        40,084   1.1554            1.07 to 1.27
2.83        26,173   1.0953            1.04 to 1.17
5.66        14,320   1.0678            1.02 to 1.13
11.3        19,802   1.0573            1.02 to 1.12
22.6        11,321   1.0335            1.00 to 1.07
45.3        4,550    1.0189            0.99 to 1.04
90.5        2,775    1.0099            0.99 to 1.03
265         2,086    1.0068            0.99 to 1.02
==========  =======  ================  ==========

One factor cannot serve nets whose ratio runs from 1.24 to 1.007: 0.946 leaves the large nets 5%
light. ``scripts/spef_scale.py`` divides each net's capacitance by the median ratio at its size
(linear in the logarithm between the table's points) and writes one SPEF a corner; after it the
medians of every bin lie within 0.989 to 1.021. On L25-1's final database, timed in the layout tool:

===========================  ===========  ===========  ===========
Parasitics                   func setup   shift setup  fast hold
===========================  ===========  ===========  ===========
sign-off (run F18)           0.047        0.416        0.009
layout tool, scaled 0.946    0.044        0.456        0.006
layout tool, net by net      0.045        0.427        0.006
OpenROAD's extraction        0.044        0.415        0.009
===========================  ===========  ===========  ===========

The routing stage's and the ECO's summaries now read the net-by-net SPEF, and the final summary
reads OpenROAD's extraction of the saved DEF (``flow/spef.tcl``, as the views do). The extraction
runs after the database is saved, so the ECO's own summary moved there too.

The ECO's repair view
---------------------

The ECO repairs on the layout tool's own extraction of selected nets, with the rules scaled by one
factor. With the new summaries in place, the first layout of this flow (L26-0, scale 0.946, setup
margin 0.05 ns) ended at +0.004 ns, and sign-off's slack check agreed (run T26-0: setup +0.0046 ns,
hold +0.0451 ns, 60 of 60). The path runs from ``u_vis_store.g_macro[5].u_sram.code_capture[0]`` to
``bist_fail`` of the same wrapper through ``sg13g2_inv_1`` cells driving 50 to 110 fF and a
``buf_2`` driving 170 fF, with 0.5 to 1 ns edges, so that 5% of capacitance moves its delay by
0.14 ns: the layout tool's extraction at 0.946 read it +0.146 ns. The repair takes the scale of
the 20 to 90 fF nets now (0.98): L26-1 read it +0.058 ns in the repair's view against +0.004 ns by
OpenROAD's extraction, and the repair, aiming 0.05 ns above zero, left it. The repair aims 0.10 ns
above zero now (``routed_setup_margin``). In L26-2 the clock-slew step sized up 6 drivers for 74
loads, the hold repair added 1,004 buffers (6 endpoints under zero, the rest under the 0.05 ns
margin, after the clock-slew step moved the arrivals), and the repair's view ended at +0.167 ns.

Strong drivers
--------------

L25-1's worst dynamic drop lay at two abutted ``sg13g2_inv_4`` of one repair chain. Every
legalisation now keeps four free sites on the right of each ``inv_4``, ``inv_8``, ``inv_16``,
``buf_8`` and ``buf_16`` (``set_placement_padding`` in ``flow/load.tcl``). Cells of those masters
closer than that to another of them: 76 in L25-1, none in L26-1 or L26-2 (3,084 such cells).

The layout
----------

Run L26-2 is the flow of commit ``e2307da`` from scratch at eight threads. DEF md5 ``11dd4b8c6691``.

========================  ===========  ===========  ==========================================
Stage                     Setup func   Hold         Routes
========================  ===========  ===========  ==========================================
clock trees               +0.090       +0.050       ``lite_clk`` 22 buffers
global route              +0.174       +0.051       none after repair; 11.88 m
detailed route            +0.255       +0.040       0 violations, 0 antenna
ECO start                 +0.211       +0.020       layout tool's extraction
ECO end                   +0.170       +0.043       net-by-net SPEF; 0 violations, 0 antenna
final                     +0.158       +0.045       OpenROAD's extraction
========================  ===========  ===========  ==========================================

The placement holds the south-west strip to 30% density, as in L25-1, and the global route and the
route after repair list no overflow (``make overflow`` in the working build of the same DEF: PASS, 0 in every region).

Sign-off
--------

Run F20 is ``make signoff`` on a clean checkout of ``e2307da`` with an empty build folder and an
empty HOME. The flow rebuilt L26-2 byte for byte (DEF md5 ``11dd4b8c6691``). SIGNOFF PASS, 30
passed and 4 not applicable: setup +0.157 ns (``func`` and ``bist``), hold +0.045 ns, 218.3 mW, static drop 0.50% (``VDD``, 6.02 mV) and 0.46% (``VSS``),
wire length 9.256 m. Every project check of ``make signoff`` passed: ``fill-frozen``, ``clocks``
(above), ``timing``, ``stage-timing`` (the ECO within 13 ps of sign-off, the final summary within 3 ps), ``check-views`` (the Liberty model within 10.4 ps
of the timer, at most 12.5 ps above it with quiet inputs), the scan and BIST checks, ``ir-simulated``
(0.490%/0.459% sustained at 212.3 mW, 0.627%/0.576% at 1.25 times the virus, 273.6 mW), the floorplan, ``em-signal`` 45.5% (``macro_clock_ring_4_net``) and ``em-grid``
(33.0%, Metal1 at (1508, 148) um at 1.25 times the virus; taps 34.8 to 53.3 mA on ``VDD`` and 38.7 to
58.0 mA on ``VSS``).

Run F21 is ``signoff run signoff/xcorr.toml --release`` in the same checkout on a commit of that
checkout only that adds F20's record (``runs/signoff.csv``, the same file as here): SIGNOFF PASS, 31
passed, record 20 of 20, in 41 minutes beside runs D26 and Y26.

Run D26 is ``make drc-full`` in the working build of L26-2 (same DEF): 862 rules, no marker, 3,472 s.

Glitch power
------------

Run G26 is ``make -j4 glitch-power`` in the working build of L26-2 (same DEF as F20), with F20's sign-off
folder named by ``SIGNOFF_REPORT``. It FAILS, on its settling rule, not on its function rule::

    window              outputs  differ macro out  differ unknown nets  longer  most ps
    virus first           13267       0      1536       0            0       0        0
    sustained first       13267       0      1536       0        12396       0     6287
    fail: virus, correction: the glitch share moves 1.03 points between the windows

The function rule passes: every register and SRAM read toggles as without delays, and no net stays
unknown a period longer (the most, 6,287 ps, against 6,667). The settling rule holds each unit's glitch
share within 1 point between the reported window and the next 95 sets; the correction reads 24.76% and
25.79% (9.12 and 9.27 mW with delays, 6.86 and 6.88 mW without). Its zero-delay power is the same in
both windows, and its glitch power differs by 0.15 mW: the two windows carry different data, and the
correction's glitches depend on the data. The same figure was 0.96 points on L24-5 (G24b) and 0.18 on
L25-1 (G25), so it moves with the layout by more than the rule's margin; the rule is kept as it stands
and the run fails. Figures beside the failure, from the same windows with ``GLITCH_FLAGS="--power-after-failure
--reuse-sessions"``, and the two electromigration steps run as the target runs them:

=====================  ===========  ===========  ==========================================
Case                   Power        Glitches     Static drop (``VDD``, ``VSS``)
=====================  ===========  ===========  ==========================================
virus                  265.80 mW    17.61%       0.740%, 0.694% at 1.25 times (332.3 mW)
sustained              254.49 mW    16.51%       0.573%, 0.536%
=====================  ===========  ===========  ==========================================

The virus stays the heavier load by 11.3 mW. Electromigration with glitches: grid 39.1% (Metal1 at
(550, 2076) um at 1.25 times the virus), signal 45.5% (``macro_clock_ring_4_net``); taps 42.3 to 64.4 mA
on ``VDD`` and 47.0 to 71.1 mA on ``VSS``.

L25-1's function failure
~~~~~~~~~~~~~~~~~~~~~~~~

Run G25 on L25-1 failed the function rule on one tracker net, ``_036513_`` (an XOR of the CORDIC's
``y`` adder), unknown 7,127 ps longer with delays than without over the sustained window. Two runs of
that window on L25-1's netlist, one with its SDF and one without, each with a monitor of the net and the
XOR's two inputs (probe P26, outside the project's checks), show what the sum is made of. Without delays
the net is unknown from the window's start to 242.649 us and then in 15 further stretches of 6.7 ns to
3.59 us, as unknown operands pass through the iterating datapath; with delays it leaves the first
stretch 3.8 ns later (the clock's arrival and the adder's delay), each of the 15 stretches starts and
ends 3.2 to 3.7 ns later than without delays and lasts between 117 ps less and 488 ps more, and three
stretches of 336 to 609 ps come on top where the XOR's inputs change at different times while one of
them is unknown. In the monitor's reading these add up to about 7.7 ns (the SAIF's count: 7,127 ps).
No stretch ends a clock period or more after its counterpart. The rule adds up a net's unknown
time over the whole window, so on a net that is unknown many times the small differences sum past a
period; L25-1's failure, and release 2.3's (two XNORs of the same datapath, G23b), are of that kind, not
a net that settles a cycle late. The rule is unchanged; this is listed as a weakness of it.


Dynamic supply drop
-------------------

Run Y26 is ``make ir-dynamic`` in the working build of L26-2, from scratch after ``make ir-simulated``
(events step of commit ``bf42031``). With decap, at 1.25 times the virus current with glitches and under
the sustained workload:

=====================  =====================  =====================  =====================
Case                   Y23b (2.3)             Y24b (2.4)             Y26 (L26-2)
=====================  =====================  =====================  =====================
Virus, typical         9.57% (114.8 mV)       11.83% (142.0 mV)      9.21% (110.5 mV)
Virus, fast            13.55% (178.8 mV)      13.89% (183.3 mV)      13.71% (180.9 mV)
Sustained, typical     7.99% (95.9 mV)        9.28% (111.4 mV)       7.64% (91.7 mV)
Sustained, fast        11.81% (155.8 mV)      11.59% (153.0 mV)      11.81% (155.9 mV)
=====================  =====================  =====================  =====================

Y24b's typical figures carry the end-bin pulses (``runs/layout25.rst``). Both typical cases meet the
10% target and lie under release 2.3's figures. Both fast cases miss the target and lie over release
2.3's figures: the virus by 2.1 mV, the sustained workload by 0.1 mV (the same figure to the stated
0.01%), and the sustained workload's is 2.9 mV over release 2.4's. The miss stands in ``tb/pending``.

The fast cases' worst cells:

* Virus: ``_192267_``, an ``sg13g2_inv_1`` of the east logic at (2413, 1255) um, 2.9 um left of
  ``rebuffer37100`` on the same row, an ``sg13g2_buf_16`` repair buffer that drives
  ``u_vis_store.macro_din[5]``'s long net; the padding keeps free sites only on a strong driver's
  right, so other cells sit close on its left.
  Release 2.3's fast worst was also a ``buf_16`` repair buffer (``load_slew43258``, Y23b).
* Sustained: ``_131454_``, an ``sg13g2_inv_4`` of lane group 3 at (185, 2041) um, in the north-west
  corner above the ring column, with another ``inv_4`` (``_130023_``) in the row above, which shares
  its rail; the padding keeps strong drivers apart within a row, not across a shared rail.

By region, fast corner, virus: ring column 143.7 mV (10.89%), lane groups 179.0, 173.1, 171.3 and 174.4 mV
(12.98 to 13.56%), store banks 151.4 mV (11.47%), east logic 180.9 mV (13.71%), tracker and control
129.6 mV (9.82%). The south-west strip holds no region's worst. The proofs pass: the charge check within
0.73% in every region, case and corner; half the time step moves segment 0's peak by 0.37%; every events
run passes the segment-ends check; the run without delays fails the peak check, as it must; the RC step
within 0.183%, zero capacitance within 0.0000 uV, 24 of 24 corrupted inputs stop the run, and the split
adds up at all 18 cell rails. The power model passes ``make check-views`` (run after Y26, 14 checks and
the power model). Decap: 131,780 cells, 1.536 mm2, 4.23 nF typical and 4.40 nF fast, 1.14 nF in the
lane groups (``make decap-report``).

What is left
------------

* The fast corner's dynamic drop (13.71% virus, 11.81% sustained) over release 2.3's figures and the
  10% target, at a weak cell beside a ``buf_16`` repair buffer and at two ``inv_4`` on one shared rail.
  Levers for a next layout: free sites on both sides of the largest drivers, spacing across a shared
  rail, or keeping repairs from the ``buf_16``.
* ``make glitch-power``'s settling rule on the correction (1.03 points, limit 1); the lock refuses a
  pending row for it (probe P27).
* The routed stages' net-by-net table was measured on L25-1 and is used unchanged on L26-2, where the
  ECO's summary lies within 13 ps of sign-off and the final one within 3 ps.

