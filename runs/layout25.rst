The release 2.4 layout's dynamic drop and global-route overflow
===============================================================

The layout of release 2.4 (L24-5, runs F16 and Y24b) read a higher dynamic supply drop than release
2.3's layout, with the typical corner over the 10% target at 1.25 times the virus, and its global route
after repair listed four gcell edges without capacity, on which ``make overflow`` failed. Each figure
was traced to its cause. The typical-corner figure came from the dynamic current's own method, which is
mended (commit ``bf42031``). The fast-corner figure and the overflow came from the placement and the
routing. The flow changes of commit ``e323e30`` mend both in a new layout (L25-1), which passes the
sign-off command, but two project checks of ``make signoff`` and the function rule of ``make
glitch-power`` fail on it, so it is not the release layout, and commit ``bc4bd61`` takes the flow back
to release 2.4's scripts. The RTL is unchanged throughout.

The typical corner's worst cell
-------------------------------

In run Y24b the block's worst peak at the typical corner, 142.0 mV (11.83%) at ``clkbuf_6_49_0_clk``
(a ``sg13g2_buf_16`` of the clock tree in the east logic), lay at the last step of the last segment,
bin 3466 of 3467, where the whole block drew 0.068 A. The sustained workload's typical worst (111.4
mV) is the same cell at the same step. No other region's worst peak in Y24b lies at a segment's end;
all lie 1.3 to 3.5 ns before it.

The buffer's charge in the events file (``build/checks/ir_dynamic/virus_typical/events.npz``):

==============================  =================================
Bins                            Current in the 10 ps bin
==============================  =================================
its pulses within a segment     1.7 to 1.9 mA (about 110 ps each)
866, 1733, 2600, 3466           9.75, 9.75, 9.94, 11.11 mA
==============================  =================================

The four bins are the last of the four segments. The events step spread each pin event as a
rectangular pulse over the bins and kept the part of a pulse that reached past either end of its
segment in the segment's first or last bin; a clock buffer whose pulse began 50 ps before the end put
the rest of it into the last 10 ps. The five cells next to it on the same rail took 113 to 140 mV in
the same step. Without those steps the next peaks of Y24b are 111.1 mV (9.26%, lane group 2, the
south-west corner) at the typical corner and 94.8 mV (7.90%) under the sustained workload; these two
figures are read from Y24b's per-cell peaks, not from a new run.

The events step now leaves the parts of pulses outside a segment out (commit ``bf42031``): that time
is not simulated. The reported bins lose at most the cut tail of the pulses at a segment's end (in
Y24b the segments' last bins held 0.04 to 0.05 A of a mean of 0.27 A). Every events run checks the
rule (line ``segment ends`` in each case's ``events.rpt``): four pulses across and inside a 10-bin
segment against their exact share of each bin, and the same pulses through a version that keeps the
outside parts in the end bins, which must be found 63.3% off. Run on the release 2.4 function taken
from git, the check fails with that error.

Release 2.3's figures (run Y23b) were made with the same rule. Its typical worst was also a clock
buffer (``clkbuf_3_5_0__001575_``); whether it lay at a segment's end was not checked, and Y23b's
layout is not rebuilt here.

The fast corner's worst cell
----------------------------

The fast corner's worst in Y24b, 183.3 mV (13.89%) at ``clkbuf_leaf_10__001577_`` (38, 59) um, and the
cells beside it in the rows at y 58 to 164 um (up to 181 mV) are lane group 2's delay and shadow
registers, their logic and their gated clock's leaf buffers, in the strip south of the lowest ring
macro and west of the lane array (x 20 to 723 um, y 23 to 234 um). The ten supply taps stand on the
north edge at a sixth, a half and five sixths of the width and on the south edge at a third and two
thirds, so that strip is the place in the core farthest from any tap (1,058 um to the nearest). The
split at the worst cell's peak bin (``make ir-dynamic-split``) gave 201.4 mV: rail stacks 65.7,
TopMetal1 47.9, TopMetal2 36.0, Metal1 28.6.

``make lane-placement`` on the placement of both releases (release 2.3's rebuilt from commit
``14e71a5`` through the clock-tree stage):

=====================  ===========  ===========================================================
Placement              Strip fill   Strip's cell area by unit
=====================  ===========  ===========================================================
release 2.3            56.7%        csr 31,120 um2, tracker 25,465, their logic; no lane group cell
release 2.4 (L24-5)    56.2%        lane group 2's registers and logic (43%), other logic
candidate L25-1        18.4%        csr, tracker, batch sequencer, ingress; no lane group cell
=====================  ===========  ===========================================================

In release 2.3 lane group 2 lay in the lane array (97.7% of its cell area in the strip between the ring
column and the store); in L24-5 only 62.6%, and the rest in the corner strip. The AXI4-Lite ports lie on
the south edge under the strip, which drew the csr there in 2.3. The density was the same, so the
difference is what switched there under the virus.

The placement stage now holds the strip to 30% cell density through global placement (setting
``corner_strip_density``), as it holds the ring and store channels, and removes the blockage afterwards
(commit ``e323e30``). A first try (L25-0, not kept) made the strip a region that held the csr's 689
registers alone; that parted them from their logic, and the first global route overflowed with 1,524
nets across the strip's edge (383% of capacity at its north-east corner).

The global-route overflow
-------------------------

The four entries of L24-5's route after repair each had one wire across a gcell edge of no capacity at a
store macro's edge. A store macro leaves Metal2 to Metal4 without capacity in the router's grid, but
Metal5 open between its grid straps. Each of the four nets was routed over a macro and reached a pin in the row
beside it through the macro's edge gcell: two registered read-data nets of macro 6, whose loads the
placement put above macro 7, and two nets of repair buffers whose driver and loads lie on the two sides
of the stacked macros 3 and 5. A whole second global route had given the same
four, and the detailed router routed them without violation, which is why the flow of release 2.4
passed such entries on (commit ``cf92fdb``).

Probe E1 ran the routing stage up to the route after repair on L24-5's clock-tree database with the store
macros closed to global routes on Metal4 and Metal5 (region adjustments of 1.0 over each macro): no
overflow in the first route or after repair, wire length 12.060 m against 12.064 m, setup and hold after
repair +0.223 and +0.062 ns. The routing stage and the ECO now close the store macros so
(``close_store_macros``), and the routing stage stops on any entry after repair again; the pass to the
detailed router is gone (commit ``e323e30``).

The candidate layout
--------------------

Run L25-1 is the flow of commit ``e323e30`` from scratch at eight threads (the stages up to the power
grid are unchanged). DEF md5 ``108112a51454``.

========================  ===========  ===========  ==========================================
Stage                     Setup func   Hold         Routes
========================  ===========  ===========  ==========================================
placement                 +0.189       -0.600       strip at 18.4%
global route              +0.171       +0.054       no overflow, 11.87 m; none after repair
detailed route            +0.154       +0.029       0 violations, 0 antenna
ECO end                   +0.043       +0.007       0 violations, 0 antenna
final (own extraction)    +0.044       +0.006       ``make overflow``: PASS, 0 in every region
========================  ===========  ===========  ==========================================

The ECO's worst setup path is a port path (``m_axis_tready`` to the correction's slice registers);
its slack fell from +0.154 to +0.043 ns when the ECO's clock-slew buffers (110 loads over 0.180 ns,
17 drivers sized up) moved the mean clock arrival from which the port budgets count. Run T25 (``signoff
run --only slack`` on L25-1): setup +0.047 ns, hold +0.009 ns, 60 of 60.

Sign-off of the candidate layout
--------------------------------

Run F18 is ``make signoff`` on a clean checkout of ``e323e30`` with an empty build folder and an empty
HOME. The flow rebuilt L25-1 byte for byte (DEF md5 ``108112a51454``). The sign-off command gave
SIGNOFF PASS, 30 passed and 4 not applicable: setup +0.047 ns in ``func`` and ``bist`` (the
``m_axis_tready`` port path), +0.416 ns in ``shift``, hold +0.009 ns, 215.9 mW, static drop 0.487%
(``VDD``, 5.85 mV) and 0.453% (``VSS``), DRC 0 and LVS clean with 132,187 decap cells. Two project
checks of ``make signoff`` failed:

* ``make clocks``: ``lite_clk``'s mean insertion is 0.251 ns under ``clk``'s at the slow corner
  (3.554 against 3.805 ns), against the 0.2 ns of review DR-12; 0.172 ns typical and 0.088 ns fast.
  The clock-tree stage balances the two on estimated wires and stops once they lie within half the
  limit: it added 22 buffers at ``lite_clk``'s root and left 0.064 ns (3.308 against 3.372 ns). On
  the routed layout ``clk``'s insertion grew 0.43 ns and ``lite_clk``'s 0.25 ns. L24-5 had stopped at
  the loop's cap of 24 buffers with 0.019 ns left, and read 0.150 ns routed. The stage's aim does not
  allow for the routed growth of the larger tree.
* ``make stage-timing``: the ECO's and the final report's ``shift`` setup at the slow corner read
  0.456 ns against sign-off's 0.416 ns, 40 ps optimistic against the 30 ps allowed; every other
  routed figure under 1 ns lies within 10 ps. The routed stages scale the layout tool's capacitance
  by the single factor 0.946 (release 2.4, run X24), which on L24-5 left the same figure 24 ps
  optimistic; the factor was not measured again on this layout. ``make test`` runs this check, so
  CI would fail on L25-1.

Every other project check passed: ``fill-frozen`` 20 of 20; ``timing`` within 4 ps; ``check-views``
14 of 14 (the model within 10.3 ps of the timer, at most 5.6 ps above the quiet-input figures); scan
16 chains of 695 to 838 flip-flops, 12 patterns, 159,132 bits; BIST ``bist_done`` after 5,387
cycles; the framing, loop-gain and BIST-reset benches; ``ir-simulated`` 0.475%/0.445% sustained
(209.8 mW) and 0.612%/0.569% at 1.25 times the virus (270.4 mW); the propagated bound 1.277%/1.314%
sustained and 1.304%/1.339% virus; TopMetal2 spacing 16 um; the floorplan (62.14% at the floorplan);
``em-signal`` 47.2% (a ring macro clock trunk); ``em-grid`` 44.8% (Metal1 under the north-west
``VDD`` feeder), taps 34.5 to 52.6 mA on ``VDD`` and 38.5 to 57.1 mA on ``VSS`` at 1.25 times the
virus.

Run F19 is ``signoff run signoff/xcorr.toml --release`` in the same checkout on commit ``1f3a305``
(``e323e30`` and F18's record, a commit of that checkout only): SIGNOFF PASS, 31 passed, record 20 of
20, in about 47 minutes beside runs D25 and Y25.

Run D25 is ``make drc-full`` in the working build of L25-1 (same DEF): 862 rules, no marker, 4,454 s.

Glitch power
------------

Run G25 is ``make -j4 glitch-power`` in the working build of L25-1. It fails its function rule::

    window              outputs  differ macro out  differ unknown nets  longer  most ps
    virus first           13267       0      1536       0            0       0        0
    sustained first       13267       0      1536       0        11971       1     7127
    fail: sustained first: 1 nets stay unknown over a clock period longer than without delays

Every register and SRAM read toggles as without delays in all four windows. The net is
``_036513_``, an XOR of the tracker's CORDIC (``u_fringe_tracker.cordic_y``), unknown for 12.2 us of
the sustained window in both runs, in many stretches (the tracker's datapath holds no reset), and 7,127
ps longer in sum with delays against the rule's one period (6,667 ps). Release 2.3's layout failed the
rule the same way (two XNOR outputs of the same datapath, 6,770 and 6,669 ps, run G23b) and release
2.4's passed it (6,350 ps). The sum is made of many small differences, not of a stretch that ends a
period late (probe P26, ``runs/layout26.rst``). The rule is kept, so the run fails.
The figures below come from the same windows with ``GLITCH_FLAGS=--power-after-failure``, which
reports after a failed check and still fails; the two electromigration steps ran as the target runs
them, with F18's sign-off folder copied in:

=====================  ===========  ===========  ==========================================
Case                   Power        Glitches     Static drop (``VDD``, ``VSS``)
=====================  ===========  ===========  ==========================================
virus                  264.87 mW    18.27%       0.738%, 0.701% at 1.25 times (331.1 mW)
sustained              253.69 mW    17.23%       0.571%, 0.545%
=====================  ===========  ===========  ==========================================

The virus stays the heavier load by 11.2 mW. Electromigration with glitches: grid 48.7% (Metal1 at
1.25 times the virus), signal 47.2%; taps 42.3 to 63.8 mA on ``VDD`` and 47.0 to 70.9 mA on ``VSS``.

Dynamic supply drop
-------------------

Run Y25 is ``make ir-dynamic`` in the working build of L25-1, from scratch after ``make
ir-simulated``, with the events step of commit ``bf42031``. With decap, at 1.25 times the virus
current with glitches and under the sustained workload:

=====================  =====================  =====================  =====================
Case                   Y23b (2.3)             Y24b (2.4)             Y25 (L25-1)
=====================  =====================  =====================  =====================
Virus, typical         9.57% (114.8 mV)       11.83% (142.0 mV)      9.48% (113.8 mV)
Virus, fast            13.55% (178.8 mV)      13.89% (183.3 mV)      13.66% (180.4 mV)
Sustained, typical     7.99% (95.9 mV)        9.28% (111.4 mV)       7.24% (86.9 mV)
Sustained, fast        11.81% (155.8 mV)      11.59% (153.0 mV)      10.74% (141.8 mV)
=====================  =====================  =====================  =====================

Y24b's typical figures carry the end-bin pulses described above. Three of the four cases lie at or
below release 2.3's figures, and the typical corner meets the 10% target under the virus again. The
virus at the fast corner reads 13.66%, 1.6 mV over release 2.3's 13.55% and over the target, as do
the sustained workload's 10.74% at the fast corner.

The four cases share their worst cell: ``_125130_`` and ``rebuffer37743`` at (1270 to 1273, 864) um in
lane group 1, two ``sg13g2_inv_4`` side by side on one rail segment, each a stage of the same repair
inverter chain of one select net (five loads each), so they switch in the same few picoseconds. The
cells beside them on that rail read 163.6 mV at the fast corner, and the next place in the block,
lane group 0's delay registers at (1352, 1979) um, 163.3 mV (12.37%). The south-west strip no longer
holds a worst cell: lane group 2's worst lies in the lane array at (774, 316) um (160.8 mV fast), and
the tracker and control region's at a clock buffer of its gated clock at (1313, 138) um (156.4 mV fast).

By region, with decap, at 1.25 times the virus (fast corner): ring column 118.8 mV (9.00%), lane groups
163.3, 180.4, 160.8 and 160.2 mV (12.14 to 13.66%), store banks 130.6 mV (9.90%), east logic 148.7 mV
(11.26%), tracker and control 156.4 mV (11.85%). The proofs pass: the charge check within 0.75% in
every region, case and corner; half the time step moves the peak of segment 0 by 1.20% (Y24b 5.90%,
with the end-bin pulses); every events run passes the segment-ends check; the run without delays
fails the peak check, as it must. The RC step is within 0.183%,
zero capacitance within 0.0000 uV, 24 of 24 corrupted inputs stop the run, and the split adds up at
all 18 cell rails. At the worst cell the split, static at its peak bin, gives 181.2 mV, of which
Metal1 takes 87.4 mV: the drop is the two inverters' own current along their rail. ``make
check-views`` was not run on this run's power model; ``make ir-dynamic``'s own model check passed.

Why L25-1 is not the release
----------------------------

L25-1 removes the global-route overflow and lowers the dynamic drop in every case, and three of its four
cases lie at or below release 2.3's figures. But ``make clocks`` and ``make stage-timing`` fail on it,
and ``make test`` runs the second, so CI would fail; and ``make glitch-power`` fails its function rule,
which release 2.4's layout passes. Commit ``bc4bd61`` therefore takes the flow back to the scripts of
release 2.4, whose layout stays the release layout with its two listed misses, and keeps the events step
of ``bf42031``, which does not touch the layout.

Left open for the next layout:

* ``lite_clk`` against ``clk``: the clock-tree stage should aim the balance at the routed growth of the
  larger tree, or the ECO should balance the two on extracted wires after its clock-slew buffers.
* The extraction scale: one factor (0.946) left the ECO's ``shift`` figure 40 ps optimistic on L25-1
  (24 ps on L24-5); the factor needs measuring again, or a scale that follows net size.
* The function rule of ``make glitch-power`` on the tracker's datapath (traced in ``runs/layout26.rst``).
* The fast corner's worst on L25-1 is two abutted ``sg13g2_inv_4`` of one repair inverter chain, whose
  own current takes 87 mV of Metal1; the rest of the block reads at most 163.6 mV (12.4%).
