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
