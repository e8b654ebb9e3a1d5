================================
Mezereon-XCORR integration notes
================================

Mezereon-XCORR is one flat hard block of 3175.20 x 2116.80 um (6.721 mm2) in
IHP SG13G2. Its signals route on Metal1 to Metal5, and its power grid uses
Metal5 over the SRAM macros, TopMetal1 and TopMetal2. The chip sees two
clocks, two resets, the two streams and the register interface of the
interface specification, a few test ports, and ten supply taps on TopMetal2.

The figures below come from the release 2.3 layout, which keeps every cell
and wire of releases 2.1 and 2.2 and fills the free sites of the rows with
decap cells. The slacks, power and IR drop are those of its sign-off run F9,
and equal release 2.1's (run F5) but for the static drop. The clock figures
come from ``make clocks`` in the same run, and the port figures from its
views, both with the parasitics of the views, which are extracted once and
scaled by corner as sign-off scales them.

Outline and pins
================

The origin is the lower-left corner of the die, and the abstract has the same
outline. Signal pins sit on the block edge, each a 0.2 x 0.72 um shape on
Metal2 (south edge) or Metal3 (west and east edges). They are 2.4 um apart on
the south edge. On the others they lie on the 0.42 um track grid, 2.1 or
2.52 um apart. The LEF has every exact place. The ranges below are the pin
centres.

.. list-table::
   :header-rows: 1
   :widths: 10 56 10 24

   * - Edge
     - Pins
     - Layer
     - Centres (um)
   * - West
     - ``s_axis_tdata[31:0]``, ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``
     - Metal3
     - y = 808.08 to 889.98
   * - East
     - ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``
     - Metal3
     - y = 979.02 to 1137.78
   * - South
     - AXI4-Lite (``s_axil_*``), ``tc_integ``, ``tc_cal``, ``irq``
     - Metal2
     - x = 267.36 to 526.56
   * - South
     - ``clk``, ``lite_clk``, ``lite_rst_n``, ``rst_n``
     - Metal2
     - x = 1584.00 to 1591.20
   * - South
     - ``bist_done``, ``bist_fail``, ``bist_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``,
       ``test_mode``
     - Metal2
     - x = 1608.96 to 1695.36
   * - North
     - none (supply taps only)
     -
     -

Supply taps
-----------

Each rail enters at five TopMetal2 taps, which are the only pins of ``VDD``
and ``VSS``. A tap is 30 um wide and runs 19.68 um in from the die edge, where
the chip's TopMetal2 feed must meet it. Every ``VSS`` tap lies 60 um east of a
``VDD`` tap.

=======  ===========================  ==================
Rail     North edge, centre x (um)    South edge, centre x (um)
=======  ===========================  ==================
``VDD``  529.20, 1587.60, 2646.00     1058.40, 2116.80
``VSS``  589.20, 1647.60, 2706.00     1118.40, 2176.80
=======  ===========================  ==================

These ten points are the sources of every IR analysis of the block, so the chip
must feed all of them.

Routing over the block
----------------------

The abstract blocks every layer from Metal1 to TopMetal2 over the whole block,
and leaves nothing open to the chip's router. Metal1 to Metal5 carry the
block's own signals across the whole die (over the macros on Metal5), and a
chip wire among them would couple to nets whose timing was signed off without
it. TopMetal1 and TopMetal2 carry the block's grid straps at up to 65% and 60%
of the layer, against the kit's density limit of 70%. A chip wire in one of
the 16 um gaps between the TopMetal2 straps must also keep 5 um from each strap
(rule TM2.bR), which leaves room for two wires a gap at most. A chip net that
must cross the block therefore goes round it.

Design rules and fill
---------------------

The block's GDS passes the kit's main and extra DRC rules with no waiver
(``make drc-full``, the sign-off command's drc with the extra rules on). Its
rows are full: decap cells take 90.7% of the free sites and plain fill cells
the gaps between them. It holds no metal fill, and the kit's density rules
were not run on it. The chip fills
the block's area together with its own and checks density on the whole chip.
Fill over the block must keep the kit's spacing to the block's own wires and
straps, so the chip's fill step reads the block's GDS rather than the
abstract, which blocks every layer.

Streams
=======

At 32 lanes the block takes one sample set, eight beats of the west stream,
every 60 ``clk`` cycles. At 150 MHz that is 2.5 MS/s, the channelizer's full
rate. Each integration leaves on the east stream as one frame of 1,937 words,
sent as fast as ``m_axis_tready`` allows.

The imaging engine must take each frame before its bank is needed again. The
specification (section Integrations) asks for at least 1,937 ready cycles
between the start of a drain and the first batch that reuses its bank. The
tracker's update after a calibration drain ends before the frame's last word
(specification, section Tracker datapath), so it takes nothing from that
interval. With one-batch integrations at 32 lanes the interval is about
5,760 - 100 cycles, so ``m_axis_tready`` must be high for at least 34% of it.
An average over a longer run is not enough, because a drain that meets a long
stretch of low ready still holds the batch after it.

A late drain makes processing hold at the boundary, and ``OVERRUNS`` counts
the hold once. With the source at exactly 60 cycles a set, the ring's 49 spare
sets absorb the holds of a run until they add up to 49 set times (2,940
cycles). Past that, ``s_axis_tready`` falls before every batch end. A source
slower than the processing rate makes the backlog up, and an east side that
meets the duty above causes no holds.

Clocks
======

``clk`` (6.667 ns) and ``lite_clk`` (13.333 ns) come from one source outside
the block, and the rising edges of ``lite_clk`` coincide with every second
rising edge of ``clk`` at the pins. The constraints create both clocks at their
pins with no source latency, so every path between the two domains is timed
with the two pin edges aligned. Inside the block the ``lite_clk`` tree is built
to the insertion delay of the ``clk`` tree, so their registers stay aligned as
well.

Any skew between the two pins comes straight off the slack of the paths between
the domains. On this layout the least hold slacks of the register paths between
them are 0.18 ns from ``clk`` to ``lite_clk`` and 0.24 ns from ``lite_clk`` to
``clk``, both at the fast corner. Setup at the slow corner leaves 1.69 ns from
``clk`` to ``lite_clk`` and 0.58 ns from ``lite_clk`` to ``clk``. These come from
the timer on the views' parasitics with one corner loaded, as ``make timing``
reads them, which agrees with sign-off within 4 ps in run F5. So ``lite_clk``
may reach its pin at most 0.18 ns after ``clk`` and at most 0.24 ns before it.

Insertion delay
---------------

The chip should balance its tree so that the block's registers see the clock
edge when the chip's own registers at the other end of each port do, because
every port budget counts from the mean clock arrival at the block's registers.
The clock figures of this layout (``make clocks``, functional mode) are:

========  ==========================  ==========================  ================
Corner    ``clk`` mean (min to max)   ``lite_clk`` mean           Difference
========  ==========================  ==========================  ================
slow      3.607 (3.334 to 3.959) ns   3.534 ns                    0.072 ns
typical   2.306 (2.130 to 2.554) ns   2.216 ns                    0.090 ns
fast      1.577 (1.450 to 1.767) ns   1.501 ns                    0.076 ns
========  ==========================  ==========================  ================

These arrivals are at the flip-flops, with the budgets' own driver
(``sg13g2_buf_2``) on the clock pin and the constraints' 5% late derate. The
timing models carry the same trees as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs against the slew at the pin, with no derate. At
the slow corner and zero slew they read 1.91 and 3.49 ns for ``clk``. The
minimum is at the SRAM clock pins, which ``make clocks`` finds 0.87 to 1.36 ns
ahead of their flip-flops at the slow corner (see the specification, section
SRAM read and hold).

Resets
======

``rst_n`` resets the ``clk`` domain and ``lite_rst_n`` the ``lite_clk``
domain. Both are asynchronous and active low, may be asserted alone or
together and in any order, and are released inside the block through a
synchronizer of their own clock. Both clocks must therefore run while a reset
is asserted and released. The minimum length of each reset and what every port
does during and after it are given in the interface specification, section
Resets at the ports, and derived in the specification, section Minimum reset
length. The timing controller must hold ``tc_integ`` low around the release of
``lite_rst_n`` (interface specification, section Where requests meet).

Test modes
==========

The block has three modes, set by static pins.

=========  =============  ===========  =============  ========================================
Mode       ``test_mode``  ``scan_en``  ``bist_mode``  Clocks on ``clk`` and ``lite_clk``
=========  =============  ===========  =============  ========================================
``func``   0              0            0              6.667 ns and 13.333 ns
``shift``  1              as below     0              the 25 MHz test clock on both
``bist``   0              0            1              as ``func``
=========  =============  ===========  =============  ========================================

Scan
----

The design has full scan in 16 chains, from ``scan_in[k]`` to ``scan_out[k]``.
Chain 15 holds the 694 flip-flops of the ``lite_clk`` domain, and chains 0 to
14 hold 837 or 838 flip-flops each (the stitching report of this layout, which
``make scan-capture`` traces again on its netlist). Every clock gate opens
while ``scan_en`` is high. A scan test runs as follows.

1. Set ``test_mode`` to 1. This bypasses the reset synchronizers, so the tester
   drives every flip-flop's reset from ``rst_n`` and ``lite_rst_n``. Hold both
   resets high (inactive) and ``bist_mode`` low for the whole test.
2. Drive the 25 MHz test clock onto both ``clk`` and ``lite_clk``.
3. With ``scan_en`` high, shift for at least 838 cycles to load every chain.
4. Drop ``scan_en`` for the capture cycles, then raise it again and shift the
   result out while the next pattern shifts in.

The shift constraints time both shift and capture at the 25 MHz test clock,
with ``scan_en`` and the scan ports at 40% of its period. Capture at the
functional clock rate is not constrained.

Memory BIST
-----------

BIST runs on the functional clocks with ``test_mode`` and ``scan_en`` at 0.

1. Raise ``bist_mode``. While it is high every unit but the memory BIST is held
   in reset, both resets included, and every interface port stays closed.
2. Wait until ``bist_done`` rises. The BIST runs March C- through port A of all
   24 macros at once, then reads port B of the eight ring macros.
3. Read ``bist_fail`` while ``bist_done`` is high. Both hold until
   ``bist_mode`` falls.
4. Drop ``bist_mode``. This releases both resets, so the block starts again
   from reset, and the chip must treat it so.

``bist_mode`` is asynchronous and must stay high until ``bist_done`` rises.
A ``rst_n`` pulse during BIST restarts it. ``bist_done`` and ``bist_fail``
fall, and ``bist_done`` rises 5,387 cycles after ``rst_n`` rises.

Port budgets
============

Each budget is the delay outside the block, as a share of the clock period,
counted from the mean clock arrival at the block's registers. The interface
specification gives the budget of every port.

===================================  ============  ===================  ====================
Interface                            Clock         Outside, in and out  Left inside the block
===================================  ============  ===================  ====================
West samples (``s_axis_*``)          ``clk``       45%, 3.00 ns         3.67 ns
East visibilities (``m_axis_*``)     ``clk``       65%, 4.33 ns         2.33 ns
AXI4-Lite, strobes, ``irq``          ``lite_clk``  40%, 5.33 ns         8.00 ns
Scan and BIST ports (func, bist)     ``clk``       40%, 2.67 ns         4.00 ns
West samples in shift mode           test clock    45%, 18.0 ns         22.0 ns
East visibilities in shift mode      test clock    65%, 26.0 ns         14.0 ns
Every other port in shift mode       test clock    40%, 16.0 ns         24.0 ns
===================================  ============  ===================  ====================

The budgets assume the following of the chip.

* Each input is driven by a cell at least as strong as ``sg13g2_buf_2``, and
  each output sees no more than 20 fF outside the block. Sign-off times the
  ports with exactly that driver and load.
* The chip's registers at the other end of a port are clocked at the mean
  arrival of the block's registers (see `Insertion delay`_). The budgets count
  from that point, not from the clock pin.
* Hold is checked with an outside delay of 0 in both directions. The chip's
  data must not change before the clock edge reaches the block's registers,
  and the chip must hold its own inputs for the data that the block launches
  at that edge.
* ``rst_n``, ``lite_rst_n`` and ``bist_mode`` are asynchronous. The block
  bounds the delay from each pin to its synchronizers to one core period and
  has no hold check on them.
* ``test_mode`` is static in every mode, and so is ``scan_en`` outside shift
  mode.

The east budget is the tight one. The imaging engine sits across the die
behind its own input mux, so it takes 65% of the period in each direction, and
the block drives the east outputs straight from a register slice.

The worst figures of the slow model of this layout at the pins (zero slew) are
listed below. Setup is relative to the clock pin's edge and includes the
constraints' 5% derate, and clock-to-output has none.

===================================  =================  ======================
Interface                            Setup, worst pin   Clock to output, worst
===================================  =================  ======================
West samples                         -0.07 ns           4.03 ns
East visibilities                    -1.41 ns           4.38 ns
AXI4-Lite, strobes, ``irq``          2.47 ns            4.33 ns
Scan and BIST ports                  -1.00 ns           5.78 ns
===================================  =================  ======================

Power and IR drop
=================

The specification limits the block's static drop to 2% of the supply per rail
at 1.25 times the power-virus power, and to 2% under the sustained workload.
The drop is measured from the block's own ten taps, so it adds to the drop of
the chip grid up to the taps. The chip's budget should leave the block its
share as the specification states it, 2% of the supply at 1.25 times the virus
power. That is 1.6% (19.2 mV at the typical 1.2 V) at the virus power as
simulated, because static drop scales with current.

The table below holds the drop of this layout at the typical corner (1.2 V),
with the ten taps as the only sources. Sign-off's IR check (run F9) takes its
power from a simulation of the virus on the final netlist. The project's
``make ir-simulated`` does the same for both workloads: the routed netlist runs
the sustained workload and the virus in the testbench, and every pin takes the
toggles that its net made in one batch time of the run (5,760 cycles). The
scaled rows take the virus map to 1.25 times the simulated virus power, because
static drop grows in proportion to current.

=============================  =======  ==========  =========  ========  =========
Workload and source            Rail     Power (mW)  Drop (mV)  Drop (%)  Limit (%)
=============================  =======  ==========  =========  ========  =========
sustained, simulated           ``VDD``  210.2       7.11       0.592     2.0
sustained, simulated           ``VSS``  210.2       6.40       0.533     2.0
virus, sign-off                ``VDD``  216.4       7.37       0.615     1.6
virus, sign-off                ``VSS``  216.4       6.78       0.565     1.6
virus x 1.25, simulated        ``VDD``  271.1       9.30       0.775     2.0
virus x 1.25, simulated        ``VSS``  271.1       8.29       0.691     2.0
=============================  =======  ==========  =========  ========  =========

The sign-off rows are those of run F9 and the simulated rows those of run F11,
on the release 2.3 layout. The grid analysis joins the decap cells' supply
pins to the rails and reads more drop with them (0.538% and 0.546% for
sign-off on the 2.2 layout, 0.671% and 0.685% at 1.25 times the simulated
virus), although their metal can only add to the rails'. The simulated virus
draws 216.9 mW in the project's run against sign-off's 216.4 mW, and the
sustained workload 6.7 mW less than the virus, so the virus is the heavier
load. The worst points of both
workloads lie about 260 um east of the ring column at mid-height, near
(990, 965) um.

Power with glitches
-------------------

Sign-off's power and the rows above count no glitches, because their activity
comes from simulations without cell delays. ``make glitch-power`` runs the
routed netlist with the layout's delays at the typical corner over the same
5,700-cycle windows as a run without them (run G26 on the release 2.5 layout,
``runs/layout26.rst``). Every register and SRAM read toggles as without
delays, and no net stays unknown a clock period longer. The check's settling
rule fails on the correction, whose glitch share moves 1.03 points between two
windows (limit 1), so the figures carry that much uncertainty for that unit
(2.3 mW of glitches). The chip should budget the block's supply from the
figures with glitches:

=============  ===========  ===========  =============  =============
Group (mW)     Virus        Virus, with  Sustained      Sustained,
               (no delays)  glitches     (no delays)    with glitches
=============  ===========  ===========  =============  =============
Sequential     94.9         107.8        92.3           103.6
Combinational  54.7         88.6         52.2           82.8
Clock          31.2         31.2         31.2           31.2
Macros         38.2         38.2         36.8           36.9
Total          219.0        265.8        212.5          254.5
=============  ===========  ===========  =============  =============

Glitches make up 17.6% of the virus power and 16.5% of the sustained
workload's, almost all of it (92.6% and 96.9%) in the four lane groups, whose
multipliers' partial-product trees glitch. The virus stays the heavier load, by
11.3 mW. These are typical-corner figures, and each glitch is charged as a full
transition, so they err high.

With glitches the drop reads 0.740% (``VDD``) and 0.694% (``VSS``) at 1.25
times the virus power (332.3 mW), and 0.573% and 0.536% under the sustained
workload (254.5 mW), against the 2% limit (run G26).

The project's older IR script (``make ir-sustained``) lets the timer propagate
the RTL registers' toggle rates through the logic instead. It reads 468 mW for
the sustained workload and 1.50% of drop on ``VSS`` (run F20), because the propagation
adds the toggles of every input of the lane multipliers' gates as if they
never switched together (the run record "Virus power: sign-off against the IR
script" measures it). Those figures are kept as an upper bound, not as the
block's drop.

Dynamic supply
--------------

The block's supply current is far from steady. At 1.25 times the virus power
with glitches it peaks at about 1.6 A (typical corner, run Y23) and 2.5 A (fast
corner) within half a nanosecond of each clock edge, against a mean of about
0.35 A and 0.4 A, because the flip-flops, the macros and the lane multipliers
all draw their charge there. ``make ir-dynamic`` (run Y26,
``runs/layout26.rst``) solves both rails of the block grid with ideal taps
and the block's own capacitance. At 1.25 times the virus its peak effective
drop is 9.2% of the supply at the typical corner and 13.7% at the fast corner,
both in the east logic beside a ``buf_16`` repair buffer, and 8.4 to 8.9% and
13.0 to 13.6% in the lane groups; under the sustained workload 7.6% and 11.8%.
The specification's 10% holds at the typical corner and is missed at the fast
one. The chip's grid, package and
inductance come on top.

Capacitance between the rails, as the block holds it, is 4.23 nF of decap cells
(4.40 nF at the fast corner) and at least 0.63 nF of quiescent logic
(``make decap-report``, specification section Decoupling capacitance). The
heaviest kept virus cycle draws, at 1.25 times its current:

====================  ============  ============  ===========  ===========  ============
Region                Cycle (pC)    Above the     Decap (nF)   Logic (nF)   Held at 10%
                                    mean (pC)                               (pC)
====================  ============  ============  ===========  ===========  ============
Ring column           522 / 604     245 / 389     0.476        0.054        64
Lane group 0          286 / 322     175 / 235     0.260        0.083        41
Lane group 1          301 / 334     181 / 241     0.275        0.081        43
Lane group 2          294 / 325     176 / 231     0.323        0.080        48
Lane group 3          297 / 331     176 / 235     0.280        0.080        43
Store banks           303 / 399     159 / 259     1.396        0.040        172
East logic            292 / 326     150 / 213     0.580        0.092        81
Tracker and control   205 / 230     119 / 157     0.640        0.116        91
====================  ============  ============  ===========  ===========  ============

The first two columns give the typical and the fast corner (run Y26). "Held at 10%" is
the charge that the region's own capacitance gives up within a drop of 10% of
the typical supply. The lane groups hold about a quarter of the charge that
they draw above the cycle's mean, and the rest must come through the grid from
the chip's decap and supply.

Block power model
~~~~~~~~~~~~~~~~~

The views hold a model for the chip's own dynamic analysis
(``build/xcorr/views/xcorr_power_model.txt``, written by ``make ir-dynamic``).
It is plain text, one record a line, for each of the four cases (virus and
sustained, typical and fast): each of the ten taps' currents in every 10 ps
step of the four kept cycles with their warm-up, the block's capacitance
between the rails by region (decap and measured logic), and the grid's
resistance from the taps to each region, per rail. Its header explains every
record. ``make check-views`` holds it to the run that wrote it (the hash of
each solve's results, Kirchhoff's law at every step, the capacitance totals);
CI, where ``make ir-dynamic`` does not run, prints that the model was not
checked.

Electromigration
----------------

The block's wires and vias are held to the kit's DC average current limits,
which the specification tables in its section Electromigration (the SG13G2
Process Specification's figures for 11 years at 105 C, per via for the cut
layers). ``make em-grid`` checks every segment and via of both rails at 1.25
times sign-off's virus power and under the simulated sustained workload, and
``make em-signal`` every routed signal and clock net at its simulated toggle
rate in the virus window (``runs/em.rst``, runs E22-1 and E22-2).

==========================  ============  ==============================
Layer                       Worst ratio   Where
==========================  ============  ==============================
Metal1                      33.0%         ``VDD`` rail at (1508, 148) um, by the south edge
Metal4                      13.5%         ``VSS`` at (1653, 2038) um, by the north edge
Metal5                      27.0%         south store macro's strap, under the south ``VSS`` tap
TopMetal1                   12.9%         feeder under the north-west ``VSS`` tap
TopMetal2                   4.6%          strap beside the south-west ``VDD`` tap
Via1 to Via4                7.8%          rail stacks by the north-west ``VDD`` tap
TopVia1                     11.3%         south store macro's strap, two cuts
TopVia2                     5.2%          north-west ``VSS`` tap, two cuts
Signal and clock nets       45.5%         a ring macro clock trunk
==========================  ============  ==============================

These are the release 2.5 layout's figures (run F20). The grid ratios are at
1.25 times the virus power, 272.8 mW. The Metal5 and TopVia1 peaks lie over the
southernmost store macro, right under the south ``VSS`` tap at x = 2176.8 um,
where that tap's current comes down through the macro's straps. Each tap's
current at that load is below, with the sustained workload's beside it. The
chip's TopMetal2 feed must carry each tap's current to its own limits; the
largest, 58.0 mA, is 15% of what the tap itself carries at 16 mA/um.

=================  ==========  ==========  ==========  ==========
Tap                VDD x1.25   VDD sust.   VSS x1.25   VSS sust.
=================  ==========  ==========  ==========  ==========
North, x = W/6     48.7 mA     38.1 mA     58.0 mA     45.3 mA
North, x = W/2     42.2 mA     32.8 mA     47.5 mA     36.9 mA
North, x = 5W/6    34.8 mA     26.8 mA     38.7 mA     29.9 mA
South, x = W/3     53.3 mA     41.7 mA     43.5 mA     34.0 mA
South, x = 2W/3    48.3 mA     37.6 mA     39.6 mA     30.8 mA
Sum                227.3 mA    176.9 mA    227.3 mA    176.9 mA
=================  ==========  ==========  ==========  ==========

The taps do not share evenly: the west taps, nearest the ring column and the
lane array, carry up to 1.5 times the east ones. With glitches (run G26)
every ratio stays under 40% of its limit: the grid's worst is 39.1% (a Metal1
rail by the north-west ``VDD`` tap) at 1.25 times the virus power with
glitches, where the taps carry 42.3 to 64.4 mA on ``VDD`` and 47.0 to 71.1 mA
on ``VSS`` (276.9 mA a rail), and the signal nets' worst is unchanged at 45.5%,
since clock nets do not glitch. A chip feed sized for 75 mA a tap covers the block with glitches at
1.25 times the virus power.

Views
=====

``make views`` builds every view from the final database into
``build/xcorr/views``, and ``make check-views`` then holds them to each other
and to the layout. Each corner's timing model is made in a layout session that
loads only that corner's libraries. The corners are slow (1.08 V, 125 C),
typical (1.2 V, 25 C) and fast (1.32 V, -40 C for the cells and -55 C for the
SRAM macros).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content
   * - ``xcorr.gds``
     - The routed layout merged with the kit's layouts of the cells and the
       SRAM macros (``make gds``).
   * - ``xcorr.lef``
     - The abstract: outline, the 252 signal pins, ``VDD`` and ``VSS`` with
       their five taps each, and an obstruction over the whole block on every
       layer from Metal1 to TopMetal2. The signal pins carry the antenna
       areas of the block's wiring behind them, except the four unread
       address bits, which have none.
   * - ``xcorr_slow.lib``, ``xcorr_typical.lib``, ``xcorr_fast.lib``
     - Timing models of the functional mode, one a corner, with the extracted
       parasitics of that corner.
   * - ``xcorr.v``
     - The netlist without supply connections, for simulation with the kit's
       cell models and for timing with the SPEF.
   * - ``xcorr_pg.v``
     - The same netlist with ``VDD`` and ``VSS`` as ports and on every cell
       and macro (the macros' ``VDD!``, ``VDDARRAY!`` and ``VSS!``), for LVS
       and for the chip netlist.
   * - ``xcorr_slow.spef``, ``xcorr_typical.spef``, ``xcorr_fast.spef``
     - Parasitics of one extraction with the kit's pattern rules, capacitance
       scaled by 1.12, 1.0 and 0.88 and resistance as extracted, as sign-off
       reads them.
   * - ``xcorr_func.sdc``, ``xcorr_shift.sdc``, ``xcorr_bist.sdc``
     - The constraints of each mode as the timer holds them after reading the
       project's constraints unchanged at the typical corner. Each port budget
       names the register nearest the mean clock arrival as its reference pin,
       and the files need nothing else to be read.
   * - ``ports_*.rpt``, ``check.rpt``
     - The timer's port figures of each corner and the result of the view
       check.

The timing models are made from a copy of the functional constraints without
``set_driving_cell``, which would otherwise count the outside driver into every
arc. The handed-off SDC files keep the driver and the load, because they state
what the budgets assume.

The view check compares the port list of the layout with every view (names,
directions, and for the abstract the exact pin shapes), counts the taps and
the obstructions, and compares each model's setup and clock-to-output arcs with
the timer's figures at the ports on the final database, corner by corner. It
compares like with like: the model's check tables at zero clock and data slew
against the timer with no driver at the inputs, and its delay tables at zero
clock slew and the pin's own load against the timer with no load outside the
outputs. The model writer characterizes each input with every other input at
the end of its transition axis (about 2.5 ns), so the timer's setup figures are
taken the same way, and again with quiet inputs. The check allows 3% of a
figure, or 10 ps where that is more, and fails a model that lies under the
quiet-input figures by more than that. On this layout all 494 figures of each
corner agree within it (run F20). The largest difference is 10.4 ps at the slow
corner, on the clock-to-output arc of ``scan_out[7]``, and 5.0 and 3.5 ps at the
typical and fast corners.

Against the block with quiet inputs, the models' setup on the AXI4-Lite read
address is up to 12.5 ps (slow), 9.1 ps (typical) and 8.0 ps (fast) high
(run F20). The address bits meet in the register decode, and the timer's slew
merge takes the slow edges that the writer gives the other bits. This errs on
the safe side at the chip.

Known limits
------------

* The models cover the functional mode only. ``scan_en`` and ``test_mode`` have
  no arcs, because they are constant in that mode, and neither have the unread
  address bits ``s_axil_awaddr[1:0]`` and ``s_axil_araddr[1:0]``. Shift timing
  at the chip level needs the netlist, the SPEF and the shift constraints.
* The setup and hold arcs include the constraints' 5% derates, because the
  chip cannot split a margin into its clock and data parts. The delay arcs
  (clock to output, clock tree paths) carry no derate, and the chip's own
  derates apply to them. No arc includes clock uncertainty.
* The arcs of ``rst_n``, ``lite_rst_n`` and ``bist_mode`` are the setup and
  recovery checks at the first stages of the synchronizers that they reach.
  The chip can treat these pins as asynchronous all the same. The block's
  bound of one core period from each pin has no Liberty form, and the paths
  to the reset bypass (used only with ``test_mode`` at 1) have no arc.
* The check compares setup and the late clock-to-output arcs only. The hold
  arcs, the early clock-to-output arcs, the pin capacitances and the limits of
  the models, the antenna areas of the abstract and the content of the GDS are
  not compared with anything.
* The SPEF carries the corner scaling in its ``*C_UNIT`` line (1.12 PF at the
  slow corner, 0.88 PF at the fast one). A reader that ignores that unit
  would read the nominal capacitance.
* The reference pins in the SDC files are chosen at the typical corner.
  Sign-off chooses them at each corner, and the registers nearest the mean
  may differ slightly between corners.

SRAM output load limit
======================

The kit's Liberty of both SRAM macros
(``RM_IHPSG13_1P_256x64_c2_bm_bist`` and ``RM_IHPSG13_2P_256x32_c2_bm_bist``,
at all three corners) gives every ``DOUT`` pin a ``max_capacitance`` of
0.064 in a library whose load unit is 1 pF. That is 64 fF, the last load index
of the macros' own delay tables. The IHP platform of OpenROAD-flow-scripts
ships its own copy of the store macro's Liberty, which writes the same limit as
"6.4e-14". In that library's unit this is 6.4e-26 F, a value in farads where
picofarads are meant, and every other line of the copy equals the kit's.

Synthesis, the flow and the views read the kit's Liberty for both macros, and
the platform's copy is read nowhere. The repair therefore holds every
``DOUT`` pin to 64 fF, and each of the 1,024 ``A_DOUT`` pins of the 16 store
macros drives its capture flip-flop directly, as the ring macros' pins do. The
final electrical report of this layout lists no violation of maximum
capacitance, slew or fanout, and neither does sign-off run F5. On the 2.0 layout (run S1) the most
heavily loaded ``DOUT`` pin (``A_DOUT[63]`` of store macro 12) carries 20.9 fF
at the slow corner, and the least slack of the store's read paths there is
0.88 ns. Sign-off times the macro from a run-time copy of its own with
0.064.

The limit does not reach the models, whose pins are the block's own ports.
