Flow against sign-off timing
============================

The ECO stage used to aim its routed repair 0.45 ns above zero, because the flow extracted with nominal
rules while sign-off reads the slow corner with the capacitance times 1.12 (runs record of the ECO margin).
These runs gave the flow the parasitics that sign-off uses, found two more differences on the way, and set
the margin from what was left.

Capacitance by corner
---------------------

Sign-off extracts once with the kit's pattern rules and scales the capacitance to 1.12 at the slow corner
and 0.88 at the fast one, leaving resistance as extracted. ``flow/extract.tcl`` now does the same: the
ECO's repair reads a copy of the rules with the slow scaling, and its reports read one SPEF for each
corner. On E1 the slow corner then read +0.171 ns against sign-off's +0.164, where the nominal extraction
had read +0.416.

Via resistance
--------------

The next layout, L1, read +0.242 ns in the flow and +0.173 at sign-off. The worst path of sign-off went
through a long clock net whose wire delay the flow read 76 ps short::

    sign-off  1    9.1180    0.0448    0.4012    2.7472 ^ clock_slew_eco43128/X (sg13g2_buf_8)
    flow      1    0.0092    0.0403    0.3248    2.6419 ^ clock_slew_eco43128/X (sg13g2_buf_8)

The platform's wire-estimate script, which every stage sources, sets the resistance of each cut layer with
``set_layer_rc -via``, at 2 ohm for Via1 to Via4 where the technology LEF has 20. The database keeps that
value and the extraction takes it. Extraction now puts the LEF's cut resistances back first. The same path
then read +0.168 ns against sign-off's +0.173.

Scan enable hold
----------------

Sign-off on L1 also failed one hold check, in shift mode at the fast corner::

    fail hold/shift/fast_1p32V_m40C: -0.014607 ns (at least 0), scan_en to
         u_vis_store.g_macro[8].u_sram.dout[12]$_DFF_P_/SCE; 1 of 45764 endpoints miss

The functional constraints hold ``scan_en`` at zero, so the flow never timed it. The enable's budget counts
from the mean clock arrival, and this capture flip-flop is clocked 0.18 ns after the mean. The ECO now
times the shift mode beside the functional one (scenes ``shift_slow`` and ``shift_fast``), and its hold
repair added 92 buffers on the enable's paths. The shift scenes then read +0.069 ns.

The extractor
-------------

With both fixes, the views of layout L3 still read the worst setup path 62 ps slower than sign-off (+0.168
against +0.230 ns). Cell by cell the delays agreed to a few ps, but nearly every one was about 1% slower in
the flow. Sign-off extracts with OpenROAD's own extractor, and the layout tool's extractor gave the same
nets a median 5.3% more capacitance (mean 6.6%, over 134,380 nets). The views' SPEF is now extracted by
OpenROAD from the routed DEF (``flow/spef.tcl``), and ``make timing`` reads it.

=====  =======  ======  ==========  ===============  ============
Mode   Corner   Kind    Flow (ns)   Sign-off (ns)    Difference
=====  =======  ======  ==========  ===============  ============
func   slow     setup   +0.228      +0.230           -0.002
func   typical  setup   +1.033      +1.027           +0.006
func   fast     setup   +1.369      +1.396           -0.027
func   slow     hold    +0.210      +0.211           -0.001
func   typical  hold    +0.127      +0.136           -0.009
func   fast     hold    +0.054      +0.061           -0.007
shift  slow     setup   +0.157      +0.158           -0.001
shift  typical  setup   +2.676      +2.676           +0.000
shift  fast     setup   +4.061      +4.061           +0.000
shift  slow     hold    +0.210      +0.211           -0.001
shift  typical  hold    +0.127      +0.136           -0.009
shift  fast     hold    +0.054      +0.061           -0.007
=====  =======  ======  ==========  ===============  ============

The ``bist`` mode reads the same as ``func`` in both. That is layout L3 (``make timing`` against the slack
group of sign-off, ``--only slack``, on a copy of the same database). Every difference lies within 27 ps,
and within 9 ps for every figure under 0.3 ns.

The margin
----------

What is left between the two timers is under 10 ps on the paths that decide, so the routed repair now aims
0.05 ns above zero (``routed_setup_margin``), which also covers the fill after the repair. The repair still
extracts inside the layout tool, about 1% slow, which errs on the safe side. On L4, with that margin, the
flow's tables read +0.192 ns setup in ``func`` and ``bist``, +0.105 ns in ``shift`` and +0.054 ns hold.

=======  =====================================  =============  =============  ==========
Layout   Flow                                   Flow setup     Sign-off       Margin
=======  =====================================  =============  =============  ==========
E1       nominal rules                          +0.416         +0.164         0.45
L1       scaled rules, vias at 2 ohm            +0.242         +0.173         0.10
L3       scaled rules, kit vias, OpenROAD SPEF  +0.228         +0.230         0.10
L4       as L3                                  +0.192         see the run    0.05
=======  =====================================  =============  =============  ==========

Release layout
--------------

Run F1 is ``make signoff`` on a clean checkout of ``8e224a9``, whose layout is L4. Its ``make timing``
against the sign-off report of the same run::

    mode   corner   kind   flow ns sign-off ns difference
    func   slow     setup    0.192       0.193     -0.001
    func   typical  setup    1.021       1.015     +0.006
    func   fast     setup    1.364       1.391     -0.027
    func   slow     hold     0.210       0.211     -0.001
    func   typical  hold     0.127       0.136     -0.009
    func   fast     hold     0.054       0.061     -0.007
    shift  slow     setup    0.105       0.106     -0.001
    shift  typical  setup    2.637       2.637     -0.000
    shift  fast     setup    4.041       4.040     +0.001
    shift  slow     hold     0.210       0.211     -0.001
    shift  typical  hold     0.127       0.136     -0.009
    shift  fast     hold     0.054       0.061     -0.007
    largest difference from sign-off -0.027 ns

``bist`` reads as ``func`` again. Every setup and hold figure of sign-off is at zero or better, the least
being +0.106 ns setup in ``shift`` at the slow corner and +0.061 ns hold at the fast corner.

Release 2.0 layout
------------------

On the first 2.0 layout (L32-2) ``make timing`` against sign-off run S1 differed by up to 0.093 ns, and the
flow read -0.039 ns of hold at the fast corner where sign-off read +0.026 ns. The worst paths of both
sides were port paths (``s_axis_tvalid`` into ingress's set counter, ``s_axis_tdata`` into the skid buffer).
Port budgets count from the register clock pin nearest the mean clock arrival, which the SDC picks when
it is read. The timing script read the SDC before the SPEF, so it picked by wires without parasitics: ring
macro 5's capture flip-flop, whose arrival (midway between early and late, 3.517 ns at the slow corner) is
0.12 ns later than that of the pin that sign-off picked (store macro 14's capture flip-flop, 3.394 ns in the
flow's own SPEF, 3.393 ns by sign-off). The clock arrivals themselves agreed. The script now reads the
parasitics first::

    mode   corner   kind   flow ns sign-off ns difference
    func   slow     setup    0.135       0.135     -0.000
    func   typical  setup    0.959       0.957     +0.002
    func   fast     setup    1.336       1.334     +0.002
    func   slow     hold     0.146       0.144     +0.002
    func   typical  hold     0.072       0.074     -0.002
    func   fast     hold     0.023       0.026     -0.003
    shift  slow     setup    0.602       0.603     -0.001
    shift  fast     hold     0.023       0.026     -0.003
    largest difference from sign-off -0.003 ns

The layout's own stages read the SDC the same way, before the parasitics that they extract, so the ECO's
report times the port paths against the later pin: 0.006 ns of setup on ``s_axis_tvalid`` where sign-off
reads 0.135 ns or more, and port hold about 0.07 ns better than sign-off's. The layout was not changed for
this, because sign-off passes it with +0.026 ns of hold on that path. It stays open.

Release 2.1: constraints after parasitics
-----------------------------------------

The port budgets count from the register clock pin nearest the mean clock arrival, which the SDC picks
from the arrivals at hand when it is read (``at_mean_arrival``). On the 2.0 layout the routing and ECO
stages read the SDC when they loaded the database, before any parasitics, and the ECO's tables read the
SPEF after that, so the ECO reported ``s_axis_tvalid`` at +0.006 ns and the fast hold at +0.039 ns where
sign-off read +0.189 ns on its worst port setup path and +0.026 ns on hold (run F3).

Every stage that times a built tree now times all three modes at both corners (``flow/modes.tcl``) and
reads each mode's constraints again once its own parasitics are in place and before any repair: the clock
tree stage after its placement estimate, routing after the global-route estimate and again on the
extraction of its detailed routes, and the ECO after its first extraction and again on each corner's
SPEF. The constraints read at load are replaced, not added to: on one database the port slack moves as
a whole to the new reference. Each stage writes its worst setup and hold slack by mode and corner, over
all paths and over the port paths (inputs and outputs with a budget), and ``make stage-timing``
(``scripts/stage_timing_table.py``) sets them beside sign-off's timing tables of the finished layout.

The same 2.0 database, timed with the constraints read before and after the parasitics
(``scripts/constraint_order.tcl``), against sign-off run F3. "Views" reads the views' SPEF from
OpenROAD's extractor, as sign-off does, and "ECO" the layout tool's own extraction, as the ECO does.
Differences from sign-off in ns, in ``func`` (``bist`` reads the same):

=======  ======  ==========  ===========  ===========  ==========  ==========
Timer    Corner  SDC read    Setup        Hold         Port setup  Port hold
=======  ======  ==========  ===========  ===========  ==========  ==========
Views    slow    before      0.000        -0.100       +0.136      -0.124
Views    slow    after       0.000        +0.002       +0.001      -0.001
Views    fast    before      +0.074       -0.068       +0.074      -0.068
Views    fast    after       -0.005       +0.004       -0.005      +0.004
ECO      slow    before      -0.086       -0.096       +0.117      -0.120
ECO      slow    after       -0.086       +0.011       -0.025      +0.009
ECO      fast    before      +0.077       -0.065       +0.077      -0.065
ECO      fast    after       -0.005       +0.009       -0.005      +0.009
=======  ======  ==========  ===========  ===========  ==========  ==========

With the constraints read after the parasitics, a session holding every mode and both corners agrees with
sign-off within 6 ps on the views' SPEF, although it picks one reference pin for both corners where
sign-off picks one a corner (``u_vis_store.macro_ren[14]``, 3.405 ns midway at the slow corner, against
sign-off's 3.393 ns). What is left in the ECO's rows is the extractor. The layout tool's extractor gives
short nets more capacitance than OpenROAD's (median +15% on nets under 2 fF, +2% from 10 to 30 fF and
none above, over the 143,528 nets of the 2.0 layout), so a long setup path through many small nets reads
about 1.5% slow: the correction path ``s1_data[59]`` to ``im_high[34]`` reads +0.049 ns against
sign-off's +0.135 ns, with every cell 1 to 4 ps slower. That errs on the safe side for setup. On short
hold paths it shifts launch and capture alike and left 9 ps.

Layout L21-1 is the 2.0 placement taken through the changed stages (commit ``1c0a0b8``). Its stages
against sign-off's slack check on the same layout (run T21, ``signoff run --only slack``), in ns with the
difference in parentheses. ``bist`` reads as ``func``:

==============  =====  ======  ================  ===============  ================  ===============
Stage           Mode   Corner  Setup             Hold             Port setup        Port hold
==============  =====  ======  ================  ===============  ================  ===============
Sign-off        func   slow    +0.081            +0.169           +0.081            +0.169
Sign-off        func   fast    +1.308            +0.041           +1.308            +0.041
Sign-off        shift  slow    +1.315            +0.169           +9.413            +0.169
Sign-off        shift  fast    +4.469            +0.041           +12.974           +0.041
Clock tree      func   slow    -0.157 (-0.238)   +0.187 (+0.018)  -0.157 (-0.238)   +0.198 (+0.029)
Clock tree      func   fast    +1.209 (-0.099)   +0.050 (+0.009)  +1.209 (-0.099)   +0.052 (+0.011)
Global route    func   slow    +0.175 (+0.094)   +0.196 (+0.027)  +0.175 (+0.094)   +0.196 (+0.027)
Global route    func   fast    +1.307 (-0.001)   +0.052 (+0.011)  +1.307 (-0.001)   +0.052 (+0.011)
Detailed route  func   slow    +0.003 (-0.078)   +0.186 (+0.017)  +0.098 (+0.017)   +0.186 (+0.017)
Detailed route  func   fast    +1.328 (+0.020)   +0.047 (+0.006)  +1.328 (+0.020)   +0.047 (+0.006)
ECO start       func   slow    +0.003 (-0.078)   +0.186 (+0.017)  +0.097 (+0.016)   +0.186 (+0.017)
ECO start       func   fast    +1.317 (+0.009)   +0.045 (+0.004)  +1.317 (+0.009)   +0.045 (+0.004)
ECO             func   slow    +0.081 (0.000)    +0.175 (+0.006)  +0.081 (0.000)    +0.175 (+0.006)
ECO             func   fast    +1.302 (-0.006)   +0.040 (-0.001)  +1.302 (-0.006)   +0.040 (-0.001)
ECO             shift  slow    +1.295 (-0.020)   +0.175 (+0.006)  +9.337 (-0.076)   +0.175 (+0.006)
ECO             shift  fast    +4.361 (-0.108)   +0.040 (-0.001)  +12.969 (-0.005)  +0.040 (-0.001)
Final           func   slow    +0.066 (-0.015)   +0.175 (+0.006)  +0.066 (-0.015)   +0.175 (+0.006)
Final           func   fast    +1.306 (-0.002)   +0.042 (+0.001)  +1.306 (-0.002)   +0.042 (+0.001)
Final           shift  slow    +1.295 (-0.020)   +0.175 (+0.006)  +9.322 (-0.091)   +0.175 (+0.006)
Final           shift  fast    +4.465 (-0.004)   +0.042 (+0.001)  +12.973 (-0.001)  +0.042 (+0.001)
==============  =====  ======  ================  ===============  ================  ===============

"ECO" is the ECO's own extraction after its repair (slow capacitance at both corners, as it repairs) and
"Final" the ECO's tables on each corner's SPEF. Both agree with sign-off within 15 ps on every figure under
1 ns, port paths included, and the detailed-route stage within 20 ps on its port paths. The larger
differences lie on shift-mode slacks of 1.3 to 13 ns, where the extractor's 1% on long paths shows. The
earlier stages also differ by what the later repairs change: the clock tree stage ends 0.16 ns short of
setup on estimated wires, global-route repair takes it to +0.175 ns, and the ECO takes the detailed
route's +0.003 ns (its own extraction) to +0.081 ns. Stages time only the slow and fast corners, so no stage row exists for the typical corner,
which sign-off times too.

What reading the constraints costs
----------------------------------

With the tree built, each read of the constraints asks the timer for the arrival at every register clock
pin in every scene, to pick the reference pin. Reading the three modes at six scenes takes 47 s on L21-1's
clock-tree database, and the stages now do it five times, besides the read at load, so the clock tree,
routing and ECO stages took 7.8 minutes in a CI rehearsal against about 2.5 in release 2.0. Run L21-2 tried
to save the read at load in the routing and ECO stages by loading the constraints with the budgets from the
clock port. The layout changed, because the global router, which runs before the first re-read, uses the
constraints as loaded (final slack +0.078 ns setup and +0.039 ns hold in the flow's tables, against +0.066
and +0.042 ns for L21-1). We kept L21-1's order, on which the kit's whole DRC deck had passed. How much the
global route would gain from budgets on the built tree was not measured.

Port paths after the ECO
------------------------

========================  ================  ==============  ==================  ===============
Layout                    ECO port setup    ECO hold        Sign-off setup      Sign-off hold
========================  ================  ==============  ==================  ===============
2.0 (L32-2, run F3)       +0.006            +0.039          +0.189 (ports)      +0.026
2.1 (L21-1, run T21)      +0.081            +0.040          +0.081              +0.041
========================  ================  ==============  ==================  ===============

The ECO's setup repair aims 0.05 ns above zero (``routed_setup_margin``) and now does so on the true
reference: the worst path of L21-1 is a port path, ``m_axis_tready`` into the correction unit's output
slice, at +0.081 ns at sign-off, where 2.0
left its ports 0.189 ns clear and its worst path in the correction at +0.135 ns. The ECO's hold repair has
no margin of its own, and its view of hold is within 1 ps of sign-off's, so the +0.041 ns at sign-off is
what the 0.05 ns hold margin of the clock tree and global-route repairs left after routing. On 2.0 the ECO
read its port hold 0.013 ns better than sign-off (+0.039 against +0.026).

Release 2.4: the layout tool's capacitance scaled
-------------------------------------------------

On the first 2.4 layout (L24-4, run F14) ``make stage-timing`` failed: the ECO and final rows read
setup 0.100 ns below sign-off's (+0.060 against +0.160 ns), port setup 49 to 68 ps below. The worst
path of the ECO's own extraction is lane group 2's ``local_half`` to ``product_re[15]``, which reads
+0.060 ns there and +0.181 ns on OpenROAD's SPEF of the same DEF in the same session: 148 ps of it in
the data path, every net 2 to 6% heavier, and 27 ps in the clocks. On the routed DEF of L24-4 the two
extractors compare as follows (layout tool over OpenROAD, nets above 2 fF, typical rules, run X24):

================  ======  ============  ======  ======
Net capacitance   Nets    Median ratio  10%     90%
================  ======  ============  ======  ======
2 to 4 fF         21,806  1.089         1.037   1.160
4 to 8 fF         14,586  1.067         1.023   1.128
8 to 16 fF        19,571  1.057         1.017   1.112
16 to 32 fF        9,517  1.031         1.003   1.070
32 to 64 fF        4,195  1.018         0.996   1.045
64 to 128 fF       2,891  1.010         0.989   1.031
above 128 fF       2,118  1.006         0.989   1.022
All               74,684  1.057         1.009   1.128
================  ======  ============  ======  ======

The excess behaves like a fraction of a femtofarad per net, which the rules file cannot express, and
the extractor's options for coupling reach (``-cc_model``), coupling threshold and exact pricing change
nothing. A context depth of one layer and an older engine take the median to 1.009 but leave the same
slope. We scaled the capacitance instead, by the median, in every layout stage that extracts in the
layout tool (the route stage's report and the ECO's repair and reports), and left OpenROAD's extraction
for the views unscaled. The trials ran on L24-4's final database with the ECO's own extraction (slow
rules) and its timing summary, against F14's tables (worst difference under 1 ns, any mode):

==============================  ===============  ==============
Layout tool's capacitance       Most below       Most above
==============================  ===============  ==============
as extracted (L24-4's ECO)      -0.100 (setup)   +0.003
scaled by 0.97                  -0.054 (setup)   +0.009
scaled by 0.96                  -0.039 (setup)   +0.011
scaled by 0.946 (adopted)       -0.017 (setup)   +0.024 (shift setup)
context depth 1, older engine   -0.034 (setup)   +0.011
==============================  ===============  ==============

No single factor serves both path kinds: the ``func`` worst path runs through many small nets and the
``shift`` worst path through a few long ones, so the factor that centres one leaves the other about 20 ps
off. At 0.946 the shift path reads 24 ps optimistic and the functional path 17 ps pessimistic.

The ECO's closing summary also read the port budgets placed before its clock-pin slew buffers, since
the constraints were read only after its first extraction. It now reads them again after its last
extraction: on the new layout the ECO's port setup moved from +0.200 to +0.139 ns against sign-off's
+0.137 ns, with the database unchanged (DEF md5 ``735dd4845ff0`` before and after).

Layout L24-5 is L24-4's route stage (unchanged, DEF md5 ``cbf1ec87b70c``) through the ECO with the
scaled capacitance (commit ``a86efcc``). Its stages against sign-off's slack check on the same layout
(run T24, ``signoff run --only slack``), in ns with the difference in parentheses. ``bist`` reads as
``func``:

==============  =====  ======  ================  ===============  ================  ===============
Stage           Mode   Corner  Setup             Hold             Port setup        Port hold
==============  =====  ======  ================  ===============  ================  ===============
Sign-off        func   slow    +0.065            +0.191           +0.137            +0.205
Sign-off        func   fast    +1.296            +0.034           +1.296            +0.034
Sign-off        shift  slow    +0.948            +0.191           +11.804           +0.205
Sign-off        shift  fast    +4.316            +0.034           +12.963           +0.034
ECO start       func   slow    +0.064 (-0.001)   +0.221 (+0.030)  +0.172 (+0.035)   +0.221 (+0.016)
ECO             func   slow    +0.078 (+0.013)   +0.194 (+0.003)  +0.139 (+0.002)   +0.208 (+0.003)
ECO             func   fast    +1.277 (-0.019)   +0.023 (-0.011)  +1.277 (-0.019)   +0.033 (-0.001)
ECO             shift  slow    +0.972 (+0.024)   +0.194 (+0.003)  +11.806 (+0.002)  +0.208 (+0.003)
ECO             shift  fast    +4.220 (-0.096)   +0.023 (-0.011)  +12.944 (-0.019)  +0.033 (-0.001)
Final           func   slow    +0.078 (+0.013)   +0.194 (+0.003)  +0.134 (-0.003)   +0.208 (+0.003)
Final           func   fast    +1.296 (0.000)    +0.037 (+0.003)  +1.296 (0.000)    +0.037 (+0.003)
Final           shift  slow    +0.972 (+0.024)   +0.194 (+0.003)  +11.801 (-0.003)  +0.208 (+0.003)
Final           shift  fast    +4.327 (+0.011)   +0.037 (+0.003)  +12.963 (0.000)   +0.037 (+0.003)
==============  =====  ======  ================  ===============  ================  ===============

``make stage-timing`` passes, within 24 ps on every figure under 1 ns. The ECO started at +0.064 ns on
its own extraction, where L24-4's started at -0.023 ns, so it made a smaller setup repair, and sign-off's
setup slack is +0.065 ns against L24-4's +0.160 ns. The ECO now reads setup 13 ps optimistic, which its
0.05 ns margin covers; its hold reads 11 ps pessimistic at the fast corner.
