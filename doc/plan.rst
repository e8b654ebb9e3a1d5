============================
Mezereon-XCORR specification
============================

Mezereon-XCORR is the cross-site correlator and fringe tracker of a multistatic
meteor-radar receiver. It takes 16 antenna channels from four receiving sites
as complex 8-bit samples, forms the lag products of all 120 channel pairs over
16 lags, and integrates them into 1,920 complex visibilities. After every
calibration integration it estimates each site's phase drift against a beacon
of known geometry and updates a phasor per site. Every visibility leaves on the
east stream rotated by the phasors of its two sites, in one frame per
integration.

The block is one flat level in IHP SG13G2 at 150 MHz, with 24 SRAM macros and
about 105,000 standard cells. The ports, the registers and the stream formats
are given in the interface specification. This document covers what happens
inside, the sizes and margins behind it, and the floorplan and clocking.

Sizes
=====

We size everything from the lane count. ``LANES`` is the only sizing parameter
and lives in ``xcorr_pkg`` with the other constants. It may be 16, 24, 32 or
40. Release 1.0 took 16 at its first synthesis, and release 2.0 takes 32
after the area recovery below. Every macro stays at full size whatever its
value.

A lane computes one lag of one channel pair per cycle. Eight lanes form a group
and share one job, which is one baseline and one half of the lag range (lags 0
to 7 or 8 to 15). One sample instant holds 120 x 16 = 1,920 lag products, or
120 x 2 = 240 jobs.

=====================  ===========  ====================
Quantity               At 32 lanes  Rule
=====================  ===========  ====================
Groups                 4            ``LANES / 8``
Slots per batch        60           240 jobs / groups. A slot is 96 cycles, one cycle per set of the batch
Cycles per batch       5,760        slots x 96
Cycles per sample set  60           1,920 / ``LANES``
Sample rate carried    2.5 MS/s     150 MHz / cycles per set
=====================  ===========  ====================

The rate carried scales with the lanes.

=========  ======  =====  ================  ==============  ===========
``LANES``  Groups  Slots  Cycles per batch  Cycles per set  Sample rate
=========  ======  =====  ================  ==============  ===========
16         2       120    11,520            120             1.25 MS/s
24         3       80     7,680             80              1.875 MS/s
32         4       60     5,760             60              2.5 MS/s
40         5       48     4,608             48              3.125 MS/s
=========  ======  =====  ================  ==============  ===========

Batches and slots run back to back with no idle cycle, so in steady state the
lanes spend exactly 1,920 lane-cycles on each sample set. The sustained
workload run measures this figure, and it must not exceed 1,920.

For release 1.0, ``LANES`` was the value whose cell count came nearest
105,000 among those whose die, at 62% starting utilization and with its core
margin, stays within 7 mm2 (see `Die size`_). Release 2.0 has its own rule,
given in the next section. The first synthesis (run record
``runs/synth_lanes.rst``) gave these counts, with the outline at 62% starting
utilization:

=========  =======  ====================  =========  ============
``LANES``  Cells    Cell area, with scan  Outline    Within 7 mm2
=========  =======  ====================  =========  ============
16         112,195  1.823 mm2             6.817 mm2  yes
24         132,770  2.142 mm2             7.339 mm2  no
32         151,644  2.425 mm2             7.803 mm2  no
40         173,095  2.743 mm2             8.325 mm2  no
=========  =======  ====================  =========  ============

A lane group costs about 0.31 mm2 of cells with scan, and the part that does
not scale with the lanes about 1.2 mm2, both more than planned. Only 16 lanes
keep the outline within 7 mm2, and 112,195 is also the count nearest 105,000,
so ``LANES`` was 16 and release 1.0 carries 1.25 MS/s.

Release 2.0
-----------

Release 1.0 carries 1.25 MS/s at 16 lanes, half of the channelizer's
2.5 MS/s. Release 2.0 was planned at 24 lanes (1.875 MS/s, 80 cycles a set)
within the same 7 mm2, by taking area out of the logic, and the recovery
turned out large enough for 32 lanes (2.5 MS/s, 60 cycles a set). The function,
the frame, the register map, the ports and their edges, the 24 macros, the
clocks, the modes, the port budgets and the IR limits stay as in 1.0. Only
``LANES``, the outline and the rate carried change.

For 2.0, ``LANES`` is the largest value whose outline at 62% starting
utilization stays within 7 mm2 and whose netlist stays under 150,000
synthesized cells, the most that the sign-off tools take in one level at this
node. 24 is the least that 2.0 accepts. The rule of 1.0 (the count nearest
105,000) would pick 16 again once area has been recovered, so it no longer
applies.

The die is whole rows and sites. A 1.5:1 die of 571 rows (2158.38 um high,
3237.60 um wide, 6.988 mm2) is the largest under 7 mm2, and its core of
3197.28 x 2113.02 um holds 1.928 mm2 of cells beside the 2.261 mm2 of macros
at 62%. We keep 1.5% of that as margin, so the budget is 1.90 mm2 of cell
area with scan.

The 1.0 RTL at 24 lanes (run record ``runs/lanes24_baseline.rst``) passes
the testbench at 80 cycles a set, but comes to 2.124 mm2 with scan and a die
of 7.31 mm2. Flip-flops, at 64 um2 as scan cells, are about half of that
area. The recovery takes out registers that do no arithmetic first.

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Unit
     - Change
     - Planned
     - Measured
   * - ``ingress``, ``sum_collector``
     - Channel powers summed from the ring read stream and added into the 128
       words of each store bank that hold no visibility (see `Channel
       powers`_). In slot ``s`` of a batch (``s`` = 0 to 15) the crossbar
       picks channel ``s`` of every set and the collector squares and sums
       it, so one squarer serves all 16 channels. Ingress loses its staging
       line, its queue of batch powers and its integration powers.
     - 0.12 mm2
     - 0.241 mm2
   * - ``fringe_tracker``
     - Three open pair sums in place of six (the lag-0 words of three pairs
       interleave in drain order), one serial complex multiplier, a CORDIC of
       one iteration a cycle, and operand widths cut to what the full
       ``BEACON`` range can reach
     - 0.03 mm2
     - 0.163 mm2
   * - ``lane_group``
     - One product stage in place of two, with channel ``i`` recoded once for
       the eight lanes of a group
     - 0.06 mm2
     - 0.134 mm2 (three groups)
   * - ``correction``
     - Four register stages in place of seven. The phasor lookup moves into
       the first stage, the two products of each part are added before their
       register, and the header keeps only its changing fields.
     - none
     - 0.041 mm2
   * - flow
     - Buffer trees that synthesis builds for fan-out are removed by the scan
       stage, before the die is sized (see `Die size`_). The placer would
       take them out and buffer the nets again by place, so this changes
       what the starting utilization counts, not the layout. What placement
       adds back is reported beside the figure.
     - 0.056 mm2
     - 0.043 mm2

The measured figures are cell area with scan at 24 lanes, from synthesis of
the 1.0 RTL and of the RTL with each change (run records
``runs/lanes24_baseline.rst`` and ``runs/area_recovery.rst``). Together the
RTL changes before the correction unit's take 0.537 mm2 out, against the
0.21 mm2 planned for them,
mostly because the tracker's two multipliers and the ingress power
registers were larger than the census of flip-flops showed.

With every change in, synthesis at three values of ``LANES`` gives these
figures (run record ``runs/area_recovery.rst``). The sized area leaves out the
buffer trees, as the die rule counts it.

=========  =======  ==========  ================  ===============================  ============
``LANES``  Cells    With scan   Sized cell area   Outline at 62%                   Within 7 mm2
=========  =======  ==========  ================  ===============================  ============
24         99,169   1.545 mm2   1.510 mm2         3079.20 x 2052.54 um, 6.320 mm2  yes
32         116,796  1.800 mm2   1.756 mm2         3175.20 x 2116.80 um, 6.721 mm2  yes
40         134,886  2.061 mm2   2.011 mm2         3271.68 x 2181.06 um, 7.136 mm2  no
=========  =======  ==========  ================  ===============================  ============

All three stay under 150,000 cells, and 40 lanes break 7 mm2, so ``LANES`` is
32 for release 2.0 and the block carries the channelizer's full 2.5 MS/s.
32 lanes also stay within the 1.90 mm2 budget with the buffer trees counted.

Two items stay. Every store macro keeps its own ``DOUT`` register, because
memory BIST compares all 16 macros in one cycle, and one register a bank
would leave 1.25 ns for an XOR tree and an 8:1 select or stretch the March to
about 41,000 cycles. The tracker keeps its copy of the beacon phasors, since
the interface specification fixes the table at the start of each calibration
drain (a ``BEACON`` write or an AXI4-Lite reset in mid-drain must not split
it).

None of these changes moves the frame or the order of results. The channel
powers still cover exactly the sets of the frame's visibilities, because
they are summed from the same read stream, in the batch's own first slot,
and written into the batch's own bank under its first-batch flag. They reach
the store about 100 cycles after the first slot ends, long before the
integration's last slot, so a bank still drains only after its last lane sum.
The drain reads 1,936 words in index order, so the powers leave as frame
words 1,921 to 1,936 as before. They now leave one a cycle, where release 1.0
sent them every other cycle, so a frame ends up to 15 cycles sooner; the
interface specification states the pace (section Frame stream). A shallower
lane pipeline hands its sums over a fixed number of cycles earlier, which
the collector's schedule absorbs. The tracker's update is still complete
before the next drain.

Release 2.1
-----------

Release 2.1 keeps the 2.0 RTL, testbench, outline, macros, grid and limits,
and changes only the flow and the project's own measurements.

* Every layout stage from the clock trees on times the three modes at the
  slow and fast corners and reads each mode's constraints again once its own
  parasitics are in place, before any repair. The port budgets then count
  from the register that sign-off picks (``runs/flow_correlation.rst``).
* The kit's extra DRC rules run once a release through the sign-off
  command's drc check (``make drc-full``, ``runs/drc_extra.rst``). Density
  stays with the chip, which fills.
* Both IR figures rest on simulated activity of the routed netlist
  (``make ir-simulated``, ``runs/ir_power.rst``), with the old propagated
  estimate kept as a bound. The virus must remain the heavier load.
* The ``FRAMES`` counter is checked through its whole wrap
  (``make frames-count``), and the placement of the lane groups is shown
  against the data flow in the floorplan section below.

Release 2.2
-----------

Release 2.2 keeps the 2.1 RTL, testbench, outline, macros, grid, routing and
limits. It adds the two power-integrity checks that a chip team asks for at
hand-off, and would change the grid or the routing only where one of them
failed. Neither did, so the 2.1 layout stands.

* Electromigration. The kit's current limits stand in the power section below
  (Electromigration). ``make em-grid`` holds every segment and via of both
  rails to them at 1.25 times the virus power and under the sustained
  workload, and reports the ten taps' currents. ``make em-signal`` holds
  every routed signal and clock net's average current to the limit of its
  narrowest wire and smallest via (``runs/em.rst``).
* Glitch power. A timed simulation of the routed netlist, with the layout's
  delays at sign-off's power corner, against a zero-delay run of the same
  window measures the glitch share by group and unit (``make glitch-power``,
  once a release, ``runs/ir_power.rst``). The chip's power, both IR figures
  and the EM checks then include it, and the virus must stay the heavier load.

As built: release 2.2 is commit 30ab17b, with the 2.1 layout rebuilt byte for byte
(run F7). The grid's worst current is 32.1% of its limit at 1.25 times the virus
power and the signal nets' 48.4%. Glitches add 18.4% to the virus (265.9 mW) and
17.3% to the sustained workload (254.3 mW), nearly all in the lane multipliers,
and at that power the drop is at most 0.823% and the worst current 48.4%.

Release 2.3
-----------

Release 2.3 keeps the RTL, testbench, outline, macros, pins and limits of
release 2.2, and changes the fill of the rows and, where the dynamic drop called
for it, the grid. The plan was to keep 2.2's placement, clock tree and signal
routing as well; the grid change (more rail stacks) is read by the placer's
routing estimate, so the released block is placed, clock-treed and routed anew
by the same flow, and signed off again.

* Decap fill. The fill stage places the kit's decap cells in every run of free
  sites that takes one and plain fill cells only in the gaps left (Power,
  Decoupling capacitance). The sign-off command's frozen check, on a
  configuration of its own, holds every other cell and wire to the plain-fill
  layout of the same run.
* Dynamic supply drop. ``make ir-dynamic`` (outside CI, once a release) solves
  both rails in one transient network with every cell's charge in time from
  SDF-timed simulation and the measured capacitance between the rails, and
  holds the peak drop at every cell to 10% of the corner's supply (Power,
  Dynamic supply drop). It also writes the block power model of the views.

As built: the release 2.3 layout holds 133,106 decap cells (4.28 nF at the
typical corner) and is signed off by the sign-off command (runs F12 and F13).
The first layout of the release, with 2.2's grid, missed the dynamic-drop
target at 17.5% typical and 24.9% fast (run Y23); the grid then gained TopMetal1
slots across the core, a narrow east edge pair and eight-cut rail stacks, which
placed and routed the block anew. At 1.25 times the virus the peak effective
drop is now 9.6% at the typical corner and 13.5% at the fast corner, and under
the sustained workload 8.0% and 11.8% (run Y23b): the fast corner misses the
target. The propagated bound of the static drop leaves the decap cells out of
the grid, because the grid analysis reads more drop with their pins joined to
the rails.

Release 2.4
-----------

Release 2.4 repairs three faults of the 2.3 RTL and keeps its grid, outline,
macros, pins, limits and testbench. Framing errors cross to ``lite_clk`` on two
toggles (Clocks, resets and modes), the tracker takes ``LOOP_GAIN`` once at the
drain start (Fringe tracker), and ``*_BIST_EN`` falls one edge after the rest of
the BIST bus (Memory BIST). Each repair has a bench of its own. The block is laid
out anew by the same flow, with the west stream's batch counter and framing
toggles held at the stream's mouth in global placement (Floorplan, Pins).

As built: the release 2.4 layout is signed off by the sign-off command (runs F16
and F17). Setup is +0.065 ns and hold +0.034 ns. At 1.25 times the virus the
peak effective drop is 13.9% at the fast corner, and under the sustained
workload 11.6% (run Y24b), and its global route after repair lists four wires
across store macro edges.

Release 2.5
-----------

Release 2.5 keeps release 2.4's RTL, testbench, grid, outline, macros, pins and
limits and lays the block out again. Global placement holds the strip south of
the lowest ring macro to 30% density (Floorplan), the store macros are closed to
global routes on Metal4 and Metal5 (Routing and grid), strong drivers keep free
sites beside them (Floorplan), and ``lite_clk`` is built past ``clk`` by the
routed growth of the larger tree (Clocking). The routed stages' timing
summaries bring the layout tool's extracted capacitance to sign-off's extractor
net by net, by the net's size (up to 24% less on the smallest nets, under 1% on
the largest), and the final summary reads OpenROAD's extraction as sign-off
does, so that their slack follows sign-off's within 30 ps.

As built: the release 2.5 layout is signed off by the sign-off command (runs F20
and F21). Setup is +0.157 ns and hold +0.045 ns, and the global route has no
overflow. At 1.25 times the virus the
peak effective drop is 9.2% at the typical corner and 13.7% at the fast corner,
and under the sustained workload 7.6% and 11.8% (run Y26), so the typical
corner meets the target and the fast corner does not.

Ring depth and back-pressure
----------------------------

The ring holds 256 sample sets. While batch ``n`` is processed they are used
as follows.

====  ====================
Sets  Use
====  ====================
96    the batch in process (``base`` to ``base + 95``)
15    its history sets (``base - 15`` to ``base - 1``), read by every slot's prefetch
96    the next batch, written while this one runs
49    spare, to absorb bursts of the source and the hold at an overrun
====  ====================

That is 96 + 15 + 96 + 49 = 256. Set ``t`` is written at ring address
``t mod 256`` and overwrites set ``t - 256``. The oldest set still needed is
``base - 15``, so set ``t`` may be written only if ``t - 256 < base - 15``,
that is ``t < base + 241``. Ingress applies the bound to beat 0 of each set.
``base`` is the first set of the batch in process, or of the next batch when
none is in process (at a hold, for example). Ingress can therefore run at most
241 sets, about 2.5 batches, ahead of processing.

Number ranges
-------------

===============================  ====================================  ====================
Value                            Worst case                            Width
===============================  ====================================  ====================
Lane product, each part          2 x 128 x 128 = 32,768                17 bits signed
Lane sum (96 sets)               96 x 32,768 = 3,145,728 < 2^22        23 bits signed, held in 25
Visibility (256 batches)         256 x 3,145,728 = 805,306,368 < 2^30  31 bits signed, stored in 32
Channel power per set            128^2 + 128^2 = 32,768                16 bits unsigned
Channel power per batch          96 x 32,768 = 3,145,728 < 2^22        22 bits unsigned
Channel power per integration    256 x 3,145,728 < 2^30                32 bits unsigned
Tracker pair sum (16 baselines)  16 x 2^30 x 1.42 < 2^35               40 bits signed
===============================  ====================================  ====================

The lane register keeps two bits above the 23 needed. The corrected visibility
cannot exceed 2^30 x 1.42 for a unit phasor, so the saturation at 32 bits is
reached only with a phasor far from unit length, which the tracker never
produces.

Data flow
=========

Sample ingress
--------------

A sample set is one instant of all 16 channels. It arrives on the west stream
as eight 32-bit beats, beat ``k`` carrying channels ``2k`` and ``2k + 1``, with
``s_axis_tlast`` on beat 7. Beat ``k`` is written into ring macro ``k`` on
port A, one beat per cycle, so one address of the eight ring macros holds one
whole set. The word format is in the interface specification.

Ingress counts the good sets from 0 after a core reset. This set index numbers
everything downstream. A set whose ``tlast`` comes early (on beat ``k < 7``) or
is missing on beat 7 is a framing error. The set is dropped and counted once.
A short set ends at its own ``tlast``. After a long set, and after every core
reset, ingress drops beats up to and including the next beat with ``tlast``.
While dropping, ``s_axis_tready`` falls only for the prefetch's hold of port
A. The first set after a core
reset is therefore always dropped, and is not counted as an error. This keeps a
set cut by a reset from shifting later beats onto the wrong macro.

Batches and jobs
----------------

Batch ``n`` is sets ``15 + 96n`` to ``110 + 96n``. The first 15 sets after a
core reset serve only as history, so no batch ever reads a ring word that was
not written since the reset. Batch ``n`` may start when all its 96 sets are
written, the previous batch has ended and no hold is in force.

Channel pair ``(i, j)`` with ``i < j`` has the baseline index

.. code-block:: text

   b = i * (31 - i) / 2 + (j - i - 1)

which numbers the pairs in natural order: (0,1) is 0, (0,15) is 14, (1,2) is
15 and (14,15) is 119. Job ``k`` (0 to 239) is baseline ``k >> 1`` and lag half
``k & 1``. In slot ``s`` group ``g`` runs job ``s * GROUPS + g``, and lane
``m`` of the group has lag ``L = 8 * half + m``. At 16 lanes, slot 0 runs
both halves of baseline 0, and slot 1 both halves of baseline 1.

For each set ``t`` of the batch, lane ``m`` forms

.. code-block:: text

   X_i[t] * conj(X_j[t - L])
     re = Ii * Ij' + Qi * Qj'
     im = Qi * Ij' - Ii * Qj'          where X_j[t - L] = Ij' + j Qj'

and sums it over the 96 sets into a 25-bit register for each part. For
``t - L < base`` the delayed sample comes from the history sets. The
accumulate is a one-cycle loop by design, a 25-bit add and the hold mux.

The complex multiply before it takes a single stage, whose register holds the
17-bit product of each part. A trial synthesis of one group at the slow corner,
with the 190 ps setup uncertainty and the 5% derate, closes the product path at
4.25 ns. That leaves about 2.4 ns of the 6.667 ns period for placement, for the
scan flip-flops (about 0.18 ns) and for the spread of channel ``i`` and the
delay-line taps over the group. A second stage would cost 52 flip-flops a lane.
Channel ``i`` is the same in all eight lanes of a group, and synthesis recodes
it into radix-4 digits once for the group rather than once per lane.

Every word and tag from the crossbar is registered once more at the group's
input, beside its lanes. Without that stage the first layouts at 32 lanes
timed the long wire from the crossbar, channel ``i``'s fan-out to eight
multipliers and the multiply in one cycle, and missed by up to 0.23 ns when
the crossbar's registers drew a late clock. The stage costs 54 flip-flops a
group.

Prefetch and shadow delay line
------------------------------

All groups read the same set in the same cycle. Port B of every ring macro
walks the 96 sets of the batch once per slot, so one 256-bit word a cycle fans
out to every group, and the crossbar picks each group's channel ``i`` and
channel ``j`` from it. Each group keeps a 16-tap delay line of channel ``j``,
from which lane ``m`` takes tap ``m`` or ``m + 8``.

At the start of a slot the delay line must already hold the 15 sets before the
batch. The slot's own stream cannot supply them, so we prefetch them through
port A during the last part of the previous slot into a shadow delay line,
loaded with the next job's channel ``j``, and swap it in at the slot boundary.
The 15 history sets are the same for every slot of a batch. Only the last slot
of a batch prefetches the next batch's history, which is sets ``base + 81`` to
``base + 95`` of the current batch. The fill is hidden, and a batch takes
exactly slots x 96 cycles.

The delay line has no hold. It shifts on every edge of the group's clock, and
between runs of sets it takes in stale words. Every run starts right after a
swap, either with the last set of the previous slot or one cycle before a
batch that starts from idle, so the stale words are replaced before any lane
reads them. An assertion in the group checks this order. The shadow line does
hold, because a batch that starts from idle may take its history long after
the prefetch.

Port A also takes the ingress writes. The prefetch has priority, and ingress
holds a beat in its skid buffer until port A is free. The prefetch takes 15 of
every 96 cycles, which leaves 81 cycles for at most 16 beats at 40 lanes, so
ingress keeps its rate.

Lane hand-off and the visibility store
--------------------------------------

At the end of each slot every lane hands its two sums to a per-lane output
register and starts its next job at once. The sums are in the output registers
ten cycles after the sequencer marks the slot's end (four until the ring word
is captured, two through the crossbar, and one each for the group's input
stage, the product, the accumulator and the output register). They stay there for 96 cycles, until the
next slot's take, and the collector's walk must fall inside that window. Each
hand-off is tagged with its slot, its bank, whether it is the integration's
first batch and whether the batch is kept. The collector passes the ``LANES``
sums to the store one a cycle, in the order ``n = g * 8 + m``, over the
following 96 cycles, and in slots 0 to 15 a channel power after them (see
`Channel powers`_). The last slot of an integration is therefore written up to
about 100 cycles after its batch has ended.

The visibility of baseline ``b`` and lag ``L`` has the index
``v = 16 * b + L``. Macro ``L mod 8`` of the bank holds it at word
``2 * b + L div 8``, as ``{imag[31:0], real[31:0]}``. The eight lanes of a group
always hit eight different macros.

=====  ====================
Cycle  Read-modify-write step
=====  ====================
c      read request from flip-flops
c + 2  read data registered in the wrapper
c + 2  sign-extended lane sum added
c + 3  write request (four cycles of the five allowed)
=====  ====================

The first batch of an integration writes the sign-extended sum without
reading, so a bank never needs clearing. Sum ``n`` reads macro ``n mod 8`` in
cycle ``c + n`` and writes it in ``c + n + 3``. Macro ``m`` is thus read in
cycles ``m + 8k`` and written in ``m + 8k + 3``, never twice in one cycle. A
word is touched once per batch, at least 4,608 cycles apart, so two
read-modify-writes never overlap on one word.

Sixteen single-port macros form two banks of eight, bank 0 north (macros 0 to
7) and bank 1 south (macros 8 to 15). While one bank accumulates integration
``n``, the other drains integration ``n - 1``. The drain reads the 1,936 words
of its bank (the visibilities, then the channel powers) in index order, one
word a cycle while the east side is ready. At most one access reaches a store
macro in any cycle, and an assertion in the store checks it.

Channel powers
--------------

The power of channel ``c`` in a batch is the sum of ``I^2 + Q^2`` over the 96
sets of the batch. We take it from the ring read stream, not from the west
port. Every slot streams all 96 sets of its batch on port B, so in slot ``s``
of a kept batch, for ``s`` from 0 to 15, the crossbar also picks channel ``s``
from each ring word. The collector squares it and sums it over the slot into a
22-bit register, and holds the total for the slot's hand-off. One squarer
thus serves all 16 channels over the first 16 slots, which every ``LANES``
allows (48 slots or more), and no batch's powers wait in a queue. Discarded
batches are not summed.

At the hand-off of slot ``s < 16`` the collector walks the lanes and then
sends the power as one more sum, with index ``1920 + s``, the batch power
zero-extended as real part and 0 as imaginary part, and the slot's tags. The
store handles it like a lane sum. By the index rule it lands in macro
``s mod 8`` at word ``240 + s div 8``, in the 128 words of each bank that the
visibilities leave unused, and words 1,936 to 2,047 stay unused. The first
batch of an integration writes the power and later batches add to it, so the
store word holds the integration's 32-bit power. A frame's powers therefore
cover exactly the sets of its visibilities, even for an integration of one
batch. Sets 0 to 14 belong to no batch and add no power.

The power leaves the collector four cycles after the slot's last lane sum,
``96 * (s + 1) + LANES + 15`` cycles after the batch starts, and is written
three cycles later. Its read thus comes after the write of that lane sum, and
its own write meets no other request, so no macro sees two in one cycle. The
next slot's lane sums follow ``96 - LANES - 3`` cycles after it (69 at 24
lanes). At 24 lanes the power of channel 15 is written 1,578 cycles into a
batch of 7,680. That is long before the batch's last hand-off, so the rule
that a bank drains only after its last tagged write covers the powers as it
stands.

Integrations
------------

An integration is 1 to 256 batches on one bank. Its boundaries come from
strobes in the ``lite_clk`` domain.

* A rising edge of ``tc_integ`` (high at this ``lite_clk`` edge, low at the
  previous one). Its calibration flag is ``tc_cal`` sampled at the same edge.
* A write of ``STROBE`` with bit 0 set. Bit 1 is the calibration flag.

A pin strobe and a ``STROBE`` write that take effect at the same ``lite_clk``
edge make one strobe, whose calibration flag is the OR of the two.

Ingress runs up to 2.5 batches ahead of processing, so a strobe taken at once
would move the boundary by up to 145 sets depending on ring fill. Instead each
strobe is stamped with a set count. A strobe sampled at ``lite_clk`` edge
``E`` takes the number of good sets completed (``tlast`` handshake of a good
set) at ``clk`` edges up to and including ``E`` plus one ``clk`` period. Its
boundary batch is

.. code-block:: text

   B = 0                           if stamp <= 15
   B = ceil((stamp - 15) / 96)     otherwise

A stamp of 111 gives batch 1, which starts at set 111. A stamp of 112 gives
batch 2. Boundaries wait in order in a four-entry queue. A strobe whose
boundary equals the newest queued one merges into it, and the calibration
flags are ORed. Because ingress is at most 241 sets ahead of ``base``, the
pending boundaries lie within ``n`` to ``n + 3`` and four entries never
overflow.

At the start of each batch ``n`` the sequencer takes the first of these that
applies.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Condition
     - Action
   * - ``n`` equals the queue head
     - Pop it. Close the open integration, if any. Open a new one on the other
       bank (bank 0 after a core reset) with first batch ``n``, count 1 and the
       boundary's calibration flag. If that bank is not free, hold (see
       below).
   * - integration open, count < 256
     - Accumulate, count + 1.
   * - integration open, count = 256
     - Close it as truncated and discard this batch and every batch up to the
       next boundary.
   * - no integration open
     - Run the batch and discard it (no store write, no power).

No integration is open after a core reset until the first boundary, so the
batches before it are discarded. Truncation is decided when batch ``n``
starts, since a strobe may still map to ``n`` until then.

A bank is free when it has not been used since the core reset, or when its
last drain has ended. If the new integration's bank is not free, batch ``n``
does not start. Processing holds at the boundary, ingress back-pressures once
it reaches ``base + 241``, and ``OVERRUNS`` counts the hold once. The drain of
integration ``n - 1`` must end before the first batch of ``n + 1`` writes the
bank. With one-batch integrations at 40 lanes that leaves about
4,608 - 100 cycles for 1,937 words, so the east side must be ready 43% of the
time on average to avoid overruns. At 24 lanes a one-batch integration
leaves 7,680 - 100 cycles, about 26%, and at 32 lanes (release 2.0) 5,760 - 100
cycles, about 34%. An average is not enough, because a
drain that falls into a long stretch of low ``m_axis_tready`` still holds the
batch after it. What avoids an overrun is at least 1,937 ready cycles between
the start of a drain and the first batch that reuses its bank. The tracker's
update after a calibration drain ends before the frame's last word (see
`Tracker datapath`_), so it takes nothing from that interval.

A hold is absorbed by the 49 spare sets of the ring. With the source at
exactly the processing rate, ingress is 96 sets ahead of ``base`` when a
batch starts and 192 just before it ends, against the bound of 241. A hold of
``H`` cycles leaves ingress ``H`` / 80 sets further ahead at 24 lanes, and the
source makes that up only while it is slower than the processing rate. At the
processing rate the holds of a run add up, and once they pass 49 set times
(2,940 cycles at 32 lanes, 3,920 at 24, 5,880 at 16) ``s_axis_tready`` falls
before every batch end. The east duty above keeps a run free of holds.

An open integration closes as soon as both its last batch has ended (its last
slot handed off) and the queue head is the next batch. A final strobe stamped
at the end of the data therefore closes the last integration with no further
sets. A closed integration drains after its last sum has been written.

Frames
------

A frame holds one integration.

==============  ====================
Word            Content
==============  ====================
0               header
1 to 1,920      corrected visibilities, ``v = 0`` to 1,919
1,921 to 1,936  channel powers 0 to 15, with ``m_axis_tlast`` on word 1,936
==============  ====================

The header carries the frame number since core reset, the batch count, the
calibration and truncation flags, the first batch number and the tag 0x5843.
Its bit fields are in the interface specification. Words 1 to 1,936 follow
the drain of the bank in index order. The powers pass the correction pipeline
with both phasors at 1.0, which leaves them unchanged, and their upper half is
sent as zero. A frame starts only after the previous frame has ended. After a
calibration frame, the next frame waits until the tracker has finished its
update, so the new phasors apply to it as a whole. At 1,937 words a frame fits
within the shortest integration when the east side is ready.

Correction
----------

Each site has a phasor ``P = (re, im)``, signed 16-bit with 1.0 = 16384. Core
reset sets all four to (16384, 0). For a visibility ``V`` of baseline ``(i, j)``
the sites are ``a = i / 4`` and ``b = j / 4``, with ``a <= b`` (``a = b``
within a site). The output is ``V * conj(Pa) * Pb``, computed exactly as
follows, where ``>>>`` is an arithmetic shift (floor) and ``sat32`` clamps to
``[-2^31, 2^31 - 1]``.

.. code-block:: text

   W.re   = (Pa.re * Pb.re + Pa.im * Pb.im + 8192) >>> 14
   W.im   = (Pa.re * Pb.im - Pa.im * Pb.re + 8192) >>> 14
   out.re = sat32((V.re * W.re - V.im * W.im + 8192) >>> 14)
   out.im = sat32((V.re * W.im + V.im * W.re + 8192) >>> 14)

The phasors used for a whole frame are those in effect when its drain starts.
For example, with ``Pa = (16384, 0)`` and ``Pb = (0, 16384)`` we get
``W = (0, 16384)``, and ``V = (1000, 0)`` comes out as ``(0, 1000)``, since
``(1000 * 16384 + 8192) >>> 14`` is 1000.

Correction pipeline
-------------------

The correction has to take a word every cycle, so unlike the tracker it is
built for rate. Every word of the frame passes the same four stages, and the
header and the powers do so with both phasors at 1.0. The pipeline and the
frame builder stop together while the skid register of the east slice is
full, and otherwise every stage moves on each cycle.

=====  ================================================================
Stage  Registers
=====  ================================================================
0      the word (64 bits), and ``Pa`` and ``Pb`` looked up by
       ``channel_i / 4`` and ``channel_j / 4`` as the word is taken
1      the word, and ``W`` rounded to 19 bits per part
2      four sums of two products each, with ``W`` split into a signed
       upper 10 bits and an unsigned lower 9 bits
3      ``out.re`` and ``out.im``, rounded and saturated
=====  ================================================================

W has 19 bits so that it is exact for any pair of 16-bit phasors, not only
for unit ones. The split of W keeps each product at 32 x 10 bits, and the two
products of a part are added before the register (42 bits for the lower sums,
43 for the upper). This stage is the unit's longest path. The last stage adds
the upper sum, shifted by 9, to the lower one with the rounding constant, and
saturates bits 45 to 14 of the result.

Only two registers carry the word beside the phasor side, because the sites'
phasors are looked up as the word is taken and W follows one stage later. The
header keeps only its variable fields from the start of the drain. The frame
number goes into the header word as it is sent and counts up once the header
has left.

Fringe tracker
--------------

The tracker runs on the drain of a calibration integration when
``CTRL.track_enable`` is set. It snoops the raw, uncorrected lag-0 words of
the 96 cross-site baselines (``i / 4 != j / 4``) as the drain reads them. The
store hides the power words from it, since word 1,920 would look like lag 0 of
a baseline 120. At the start of that drain it copies the 16 beacon phasors
``B_c`` from the ``BEACON`` registers (Q2.14, ``{Q, I}``) and samples
``track_enable``, and it clears its six pair sums.

Site pairs are numbered (0,1) = 0, (0,2) = 1, (0,3) = 2, (1,2) = 3, (1,3) = 4
and (2,3) = 5. For each cross-site baseline ``(i, j)``, with sites
``a = i / 4 < b = j / 4``, the tracker rotates the visibility by the current
site phasors and by the conjugate of the beacon's expected phasor, then adds it
to the pair's 40-bit sum.

.. code-block:: text

   E = Bi * conj(Bj)                               expected beacon phasor
     E.re = (Bi.re * Bj.re + Bi.im * Bj.im + 8192) >>> 14
     E.im = (Bi.im * Bj.re - Bi.re * Bj.im + 8192) >>> 14
   W = conj(Pa) * Pb                               as in the correction
   C = W * conj(E)
     C.re = (W.re * E.re + W.im * E.im + 8192) >>> 14
     C.im = (W.im * E.re - W.re * E.im + 8192) >>> 14
   R = V * C
     R.re = (V.re * C.re - V.im * C.im + 8192) >>> 14
     R.im = (V.re * C.im + V.im * C.re + 8192) >>> 14
   S[p] += R

We keep one beacon phasor per channel rather than one per site pair. Within a
site the antennas' beacon phases can cancel in the pair sum. Four antennas at
half-wavelength spacing along the beacon direction give 1 - 1 + 1 - 1 = 0, and
the loop would then track noise. Rotating each baseline by its own expected
phasor before summing avoids this.

From the six pair sums the tracker computes the following. Each ``r[p]`` is
computed as soon as pair ``p`` is complete, and the site errors, phases and
phasors follow the last pair (see `Tracker datapath`_).

.. code-block:: text

   for p in 0..5:
       r[p] = cordic_vector(S[p].re, S[p].im)         16-bit angle, 65536 = 2 pi
   for s in 0..3:
       e[s] = (sum of r[p] over pairs (s, x)
               - sum of r[p] over pairs (x, s)) >>> 2   18-bit sums
       phi[s] = (phi[s] + ((e[s] * G) >>> 4)) mod 65536
       P[s] = cordic_rotate(phi[s])

``G`` is ``LOOP_GAIN[4:0]``, used as 16 when the register holds more. The site
errors are the least-squares solution with zero mean. With four sites each
appears in three pairs, so the sum over its pairs divided by 4 is its error. A
gain of 16 applies the whole error in one update, and the reset value 8 applies
half. After the update all four ``SITE_PHASE`` values and phasors are new, the
tracker signals done, and ``TRACKER_UPDATES`` counts one. The new phasors take
effect at the start of the next drain, which waits for done. A calibration
drain that starts with ``track_enable`` clear makes no update, and the next
drain does not wait.

Both CORDICs run 15 iterations with the arctangent table

.. code-block:: text

   ATAN[k] = round(atan(2^-k) * 32768 / pi), k = 0..14
           = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1

and all right-hand sides of one step use the old ``x``, ``y`` and ``z``.

.. code-block:: text

   cordic_vector(x, y):                 # x, y 40-bit signed, worked in 42 bits
       z = 0
       if x < 0 and y >= 0:  (x, y, z) = (y, -x, 16384)
       elif x < 0:           (x, y, z) = (-y, x, -16384)
       for k in 0..14:
           if y >= 0:  (x, y, z) = (x + (y >>> k), y - (x >>> k), z + ATAN[k])
           else:       (x, y, z) = (x - (y >>> k), y + (x >>> k), z - ATAN[k])
       return z wrapped to 16 bits signed

   cordic_rotate(phi):                  # phi 16-bit unsigned, result Q2.14
       a = phi - 65536 if phi >= 32768 else phi
       negate = false
       if a > 16384:     a = a - 32768;  negate = true
       elif a < -16384:  a = a + 32768;  negate = true
       (x, y, z) = (39797, 0, a)        # 65536 / 1.64676, Q2.16
       for k in 0..14:
           if z >= 0:  (x, y, z) = (x - (y >>> k), y + (x >>> k), z - ATAN[k])
           else:       (x, y, z) = (x + (y >>> k), y - (x >>> k), z + ATAN[k])
       c = (x + 2) >>> 2
       s = (y + 2) >>> 2
       return (-c, -s) if negate else (c, s)

A few reference values: ``cordic_rotate(0)`` is (16384, 1),
``cordic_rotate(8192)`` is (11585, 11586), ``cordic_rotate(16384)`` is
(-1, 16384), and ``cordic_vector(1000, 1000)`` is 8188. The reference model
computes the table and checks it against the values above.

Tracker datapath
----------------

The tracker has the whole drain for its work, so we build it for area. One
complex multiplier serves all four products of a baseline. Each cycle it
multiplies a 17-bit first operand by a 10-bit digit of the second operand, low
digit first. E, W and C take two such steps. R takes four, because V is split
into a low half (unsigned) and a high half, and each half meets both digits of
C. The steps are added with their weights (1, 2^10, 2^16 and 2^26), and the
rounding constant 8192 goes in with the first step. After the second step the
sum keeps only the bits from 2^10 up, which is exact because every later step
has a weight of at least 2^10. The result is therefore
``(total + 8192) >>> 14`` bit for bit. The imaginary digit is negated for the
conjugate products E, W and C.

No intermediate result needs a register of its own. E and C are written to the
second-operand register and W to the first, where C and R read them. B_i waits
in the upper half of the first-operand register, which V leaves free after its
two low steps, so the beacon copy needs one read port only. After a lag-0 word
at cycle ``t`` the multiplier runs as follows.

===============  ==========================================================
Cycle            Multiplier
===============  ==========================================================
t                R loaded (V into both halves, low digit of C)
t + 1 to t + 4   R steps. The sequence walks to the next cross-site baseline
                 and stages B_i from t + 2.
t + 4            E loaded (B_i moves down, low digit of B_j)
t + 6            W loaded, and R added to its pair sum
t + 8            E into the second-operand register
t + 10           W into the first-operand register, C loaded
t + 14           C into the second-operand register
t + 15           ready for the next lag-0 word
===============  ==========================================================

The next lag-0 word can come 16 words after the last one at the earliest, so
one cycle is spare at the full drain rate. An assertion in the RTL fails if a
lag-0 word arrives while the next baseline is still being prepared.

In drain order the lag-0 words of pairs 0, 1 and 2 interleave in runs of four
baselines, and later those of pairs 3 and 4. At most three pairs are open at
any time, so the tracker keeps three sums and pair ``p`` shares one with pair
``p + 3``.

====  ========  ========================  ========================
Pair  Sum       First baseline (word)     Last baseline (word)
====  ========  ========================  ========================
0     0         (0,4) 49                  (3,7) 721
1     1         (0,8) 113                 (3,11) 785
2     2         (0,12) 177                (3,15) 849
3     0         (4,8) 913                 (7,11) 1,393
4     1         (4,12) 977                (7,15) 1,457
5     2         (8,12) 1,521              (11,15) 1,809
====  ========  ========================  ========================

Words are frame words, one more than the visibility index. A pair is complete
with its baseline ``(4a + 3, 4b + 3)``. Its sum then goes to the CORDIC, which
turns it into ``r[p]`` within 18 cycles and adds that angle into the running
error sums of both sites, so the six angles are never stored. The next pair
completes at least 64 words later, and the pair that shares the sum starts at
least 192 words later. The first baseline of a pair writes its sum instead of
adding to it, so no sum is ever cleared. After the last cross-site baseline,
(11,15), the tracker finishes ``r[5]``, moves the four phases and runs the four
rotations. The update ends, and ``TRACKER_UPDATES`` counts it, within 100
``clk`` cycles after frame word 1,809 is taken. At that bound the update ends
before the frame's last word, which follows word 1,809 by at least 127 cycles,
so the next drain does not wait for it.

The CORDIC does one iteration a cycle. A pair sum in the left half plane is
first turned by 90 degrees in an extra step of the same adder, with its own
terms masked, which gives ``(y, -x)`` or ``(-y, x)`` without negators.

The registers are as wide as the value ranges need, for any beacon table and
the lag-0 visibility range of `Number ranges`_.

=========================  ===============================================  =================
Value                      Bound                                            Register
=========================  ===============================================  =================
V                          both parts within 805,306,368 < 2^30             two halves of 16
B_i, B_j                   any 16-bit value                                 16
P_a, P_b and W             magnitude below 16,390 for any CORDIC output     16
E                          parts from -131,070 to 131,072                   19
C                          magnitude below 131,120                          19
Product of one step        2 x 65,535 x 1,023 < 2^27                        28
Sum of the steps           below 2.1 x 10^11 < 2^38 at every step           35 (bits 4 to 38)
R                          magnitude below 9.2 x 10^9 < 2^34                the same 35 bits
Pair sum                   magnitude below 16 x 9.2 x 10^9 < 2^38           40
CORDIC x and y             1.647 x pair sum < 2.5 x 10^11 < 2^38            40
CORDIC z                   16,384 + 18,182 = 34,566 < 2^16                  17
=========================  ===============================================  =================

No value reaches the limit of its register, so the 40-bit wrap of the pair
sums and the 42-bit working width of ``cordic_vector`` never act, and every
update equals the reference model's. The bound on V assumes what the number
ranges state, and a second assertion in the RTL checks it on every lag-0 word
that the tracker takes.

Memory BIST
-----------

While ``bist_mode`` is high every unit but ``mbist`` is held in reset, so no
functional access reaches a macro, and leaving BIST is a core and ``lite_clk``
reset release. ``mbist`` takes ``rst_n`` only. It waits two idle cycles, raises
``*_BIST_EN`` on all 24 macros and runs March C- through port A of every macro
at once.

.. code-block:: text

   up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0

A final ``up r0`` pass through port B covers the read side of the eight ring
macros. After two idle cycles ``mbist`` drops ``*_BIST_EN``, and two cycles
later it raises ``bist_done``, with ``bist_fail`` the OR of every macro's sticky
compare failure. Both stay until ``bist_mode`` falls. The March takes one operation a
cycle, 2 x 10 x 256 on port A plus 256 on port B, 5,376 in all, and
``bist_done`` rises 5,387 cycles after ``bist_mode``. The testbench accepts 5,376
to 5,408.

One shared bus goes from ``mbist`` to every wrapper. Each wrapper expands the
2-bit data background code beside its macro (0 all zeros, 1 all ones, 2 bit
``k`` equal to ``k mod 2``, 3 its inverse) and compares the read two cycles
later itself, so only the code and a few controls cross the channels. The
macros forbid an access in the cycle before and after a ``*_BIST_EN`` change.
``mbist`` changes ``*_BIST_EN`` only after a cycle with no ``MEN`` and no
``BIST_MEN`` high and keeps both low for the cycle after, and an assertion in
each wrapper checks this. ``*_BIST_EN`` falls one edge after the rest of the
bus, also when ``rst_n`` clears the controller, because that reset can come
in the cycle after an access. In functional use the bit masks are tied to all
ones and ``*_DLY`` to 1.

A ``rst_n`` pulse during BIST restarts it. ``bist_done`` and ``bist_fail``
fall, and ``bist_done`` rises 5,387 cycles after ``rst_n`` rises.

Clocks, resets and modes
========================

Clocks
------

============  =========  ====================
Clock         Period     Use
============  =========  ====================
``clk``       6.667 ns   everything except the AXI4-Lite slave
``lite_clk``  13.333 ns  ``csr``, the AXI4-Lite ports, the timing strobes and ``irq``
============  =========  ====================

``lite_clk`` is divided outside the block from the source of ``clk``, and its
rising edges coincide with every second rising edge of ``clk``. The two are
timed together as synchronous clocks, with no synchronizer between them. Both
run during resets. A single-cycle event never crosses between them. An event
is a toggle, and data that the other side reads (configuration registers,
counters read as buses, the site phases) is held stable and timed as an
ordinary path between synchronous clocks.

The constraints give ``clk`` 6.6665 ns and ``lite_clk`` exactly twice that,
13.333 ns. Both are within the specification's periods, and the exact 2:1
ratio lets the timer find a common period. With 6.667 and 13.333 ns it
would time every crossing against the 1 ps between a ``lite_clk`` edge and
the nearest ``clk`` edge.

Resets
------

``rst_n`` resets the ``clk`` domain and ``lite_rst_n`` the ``lite_clk``
domain. Both are active low and may be asserted alone, at any time. Each
domain's logic sees an asynchronously asserted reset released through a
two-stage ``reset_sync`` of its own clock. ``bist_mode`` is ORed into both raw
resets ahead of their ``reset_sync``. In test mode ``reset_sync`` is bypassed
so that the tester controls the resets.

The top also makes four alive flags with ``sync_2ff``, one for each reset in
each clock domain, from ``rst_n & ~bist_mode`` and ``lite_rst_n & ~bist_mode``.
In test mode they follow the pins.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - What it clears
     - What the other domain sees meanwhile
   * - ``rst_n``
     - All ``clk`` state: ingress framing and set counter, ring pointers,
       sequencer and boundary queue, lanes, collector and its power sum, store
       pipelines, drain, correction, tracker (site phases to 0, phasors to
       (16384, 0)) and the core's event toggles. Ring and store contents are
       kept, since nothing reads them before writing them again.
     - The ``lite_clk`` side keeps its configuration (beacon, gain, enables,
       interrupt enable) and ``IRQ_STATUS``. The event counters and
       ``SITE_PHASE`` read 0 and ``STATUS.core_reset`` reads 1. A strobe
       sampled meanwhile is dropped, and the strobe toggle and event samplers
       are held clear.
   * - ``lite_rst_n``
     - All ``lite_clk`` state: the AXI4-Lite slave, the registers to their
       reset values, ``IRQ_STATUS``, the counters and the strobe edge
       detector.
     - The core keeps processing and framing. Its strobe sampler and event
       toggles are held clear, so events of that time are not counted. No
       strobe can arrive. A calibration drain that starts meanwhile copies the
       beacon registers' reset values.

No port accepts a transfer while the logic behind it is in reset. During a
core reset ``s_axis_tready`` and ``m_axis_tvalid`` are low, and a frame cut by
the reset simply ends without ``tlast``. During a ``lite_clk`` reset
``s_axil_awready``, ``wready``, ``arready``, ``bvalid``, ``rvalid`` and
``irq`` are low.

Crossings
---------

An asynchronous reset assertion must never reach running logic in the other
domain untimed. If a flip-flop read by the other domain took its own reset
asynchronously, its output would change at an arbitrary time against the
other clock, and the other side could capture a half-changed bus or a
metastable bit. So the crossings follow two rules.

(a) A flip-flop whose output is read in the other domain (toggle sources,
    counters, status, configuration registers, site phases) has no
    asynchronous reset. It is cleared synchronously through its D input while
    its own side is not alive. An event toggle source is also cleared while
    the other side is not alive.

(b) A flip-flop that samples an event toggle of the other domain, and its
    previous-value copy, is cleared synchronously while either side is not
    alive. It may also take its own domain's asynchronous reset. A flip-flop
    that only copies the other domain's data keeps its own domain's reset.

Both ends of every event crossing must be cleared by either reset. Clearing
one end alone makes the other see a change. A toggle left at 1 and cleared at
its source would look like an event to a live sampler, and a sampler cleared
to 0 under a source at 1 would report one on the next edge. With both ends at
0 whenever either side is not alive, every change that one side sees is a
real event, and no event is forged or doubled.

The flags of one reset fall at different times in the two domains. A core
reset lowers the ``clk`` flag two or three ``clk`` edges after ``rst_n``
falls, and the ``lite_clk`` flag two or three ``lite_clk`` edges after it,
which can be four ``clk`` cycles later. A core toggle source at 1, cleared
from the ``clk`` flag, would then fall while a sampler driven by the
``lite_clk`` flag is still live. To avoid this, the core-alive flag that
``csr`` uses is the AND of its own ``lite_clk`` copy and the ``clk`` flag,
which ``csr`` reads as ordinary synchronous data. It falls no later than the
flag that clears the core's toggle sources, so the sampler ignores a source
from the first edge at which the source can change. In the other direction
the core's sampler of the strobe toggle takes the ``clk`` copy of the lite
flag, which falls before the ``lite_clk`` side clears its toggle, so the
sampler is already held clear when the source falls.

An event toggle flips at most once every two ``clk`` cycles, so the
``lite_clk`` side never misses a change. Framing errors can come faster (a
stream of one-beat sets gives one a cycle), so ingress sends them on two
toggles, flipped in turn. The ``lite_clk`` side samples both and adds up to two
to ``FRAMING_ERRORS`` at an edge, so a burst of any length counts in full.

Minimum reset length
--------------------

Each of ``rst_n`` and ``lite_rst_n`` must be held low for at least eight
``lite_clk`` periods (16 ``clk`` periods, 106.7 ns), alone or together. We
derive it from the slowest chain of events that the reset must complete,
counted in the worst phase of the pulse against the clocks. A flag needs two
edges of its clock, plus one when the pulse edge falls in the capture window.

==================================================  ==========  =========
Step after the reset pin falls                      Worst       Time
==================================================  ==========  =========
The ``clk`` flag falls                              3 ``clk``   20.0 ns
Both ends of every event crossing are cleared       6 ``clk``   40.0 ns
The ``lite_clk`` flag falls                         3 ``lite``  40.0 ns
``STATUS.core_reset``, counters and config cleared  4 ``lite``  53.3 ns
==================================================  ==========  =========

The event crossings clear one ``clk`` edge after the ``clk`` flag falls at the
``clk`` end, and at the next ``lite_clk`` edge at the other end. A pulse
shorter than one ``lite_clk`` period could be missed by the ``lite_clk`` flag
altogether, so the length must also cover the slower clock.

The asynchronous reset empties every pipeline of its own domain at once, so
the lanes, the collector, the read-modify-write and the correction need no
flush time. A store or ring access already launched completes inside the
macro, and no new request follows, because the request flip-flops reset low.
Eight ``lite_clk`` periods is twice the four needed, and leaves the clears in
force for at least four ``lite_clk`` periods before release. After release,
``reset_sync`` opens its domain at the second edge of its clock and the flags
rise two to three edges later. Until then the ports stay closed. The first set
after a core reset is dropped anyway, and the first event of the core comes at
least 16 cycles after release.

``bist_mode`` must be held high until ``bist_done`` rises. Dropping it is a
release of both resets.

Modes
-----

=========  =============  ===========  =============  ====================
Mode       ``test_mode``  ``scan_en``  ``bist_mode``  Clocks
=========  =============  ===========  =============  ====================
``func``   0              0            0              ``clk`` 6.667 ns, ``lite_clk`` 13.333 ns
``shift``  1              live         0              40 ns (25 MHz) on both clock ports
``bist``   0              0            1              as ``func``
=========  =============  ===========  =============  ====================

In scan shift the chip's clock controller drives the 25 MHz test clock onto
both clock ports. The design has full scan in 16 chains, stitched in the
layout. The ``lite_clk`` flip-flops have chains of their own, and the other
chains stay within 10% of each other in length. Every lane group, the
correction pipeline and the tracker run behind clock gates (``sg13g2_slgcp_1``)
that close when they have no work, with ``scan_en`` as their test enable.

Timing budgets
==============

Constraints
-----------

The constraints set 190 ps of setup and 50 ps of hold uncertainty, and 5%
derates early and late on cells and nets, at the slow corner (1.08 V, 125 C)
and the fast corner. Two paths are fixed by the architecture. The lane
accumulate is a one-cycle loop of a 25-bit add and the hold mux, about 3.7 ns
at the slow corner. A read-modify-write takes four cycles from address to write
against the five allowed.

Port budgets
------------

Each input and output delay is counted from the mean clock arrival at the
registers.

=============================  ============  ============  ====================
Interface                      Clock         Outside       Left inside the block
=============================  ============  ============  ====================
West samples, in and out       ``clk``       45%, 3.00 ns  6.667 - 3.00 = 3.67 ns
East visibilities, in and out  ``clk``       65%, 4.33 ns  6.667 - 4.33 = 2.33 ns
AXI4-Lite, strobes, ``irq``    ``lite_clk``  40%, 5.33 ns  13.333 - 5.33 = 8.00 ns
=============================  ============  ============  ====================

The east side is the tight one. After the 190 ps uncertainty and a flip-flop's
setup about 2 ns remain, so ``m_axis_tready`` reaches flip-flops through at
most one gate level, and ``m_axis_tdata``, ``tvalid`` and ``tlast`` leave a
register slice at the east edge with no logic after it. The west stream has
room for the skid buffer's mux.

SRAM read and hold
------------------

The figures below come from the kit's Liberty for
``RM_IHPSG13_2P_256x32_c2_bm_bist`` and ``RM_IHPSG13_1P_256x64_c2_bm_bist``,
at the slow corner (``slow_1p08V_125C``) and the fast corner
(``fast_1p32V_m55C``), for a clock slew of about 0.1 ns.

=========================  ===============  ===============  ===============
Arc                        Slow, 2P 256x32  Slow, 1P 256x64  Fast, both
=========================  ===============  ===============  ===============
Clock to ``DOUT``          5.26 to 5.57 ns  5.15 to 5.46 ns  1.88 to 2.03 ns
Setup of ``ADDR``          -0.59 ns         -0.59 ns         -0.18 ns
Setup of ``DIN``           -0.86 ns         -0.82 ns         -0.26 ns
Setup of ``MEN``, ``WEN``  0.46 ns          0.46 ns          0.21 ns
Hold of ``ADDR``           0.85 ns          0.85 ns          0.34 ns
Hold of ``DIN``            1.03 ns          1.05 ns          0.40 ns
=========================  ===============  ===============  ===============

Every request comes straight from a flip-flop beside the pin, and every
``DOUT`` bit is captured by a flip-flop beside its pin with no logic between.
A flip-flop beside the pin delivers its data about 0.42 ns after its clock at
the slow corner, which is far short of 0.85 to 1.05 ns of hold. Delay cells on
every address and data bit (about 1,100 of them) would crowd the channels.
Instead the macros' clock pins are clocked about 0.6 ns ahead of the flip-flops
that feed and capture them. The early clock moves the hold requirement back by
0.6 ns and gives the same 0.6 ns to the ``DOUT`` path, while the macros'
negative input setup absorbs the loss on the input side.

==================================  ========  ===========================================================
Path at the slow corner, 0.6 ns     Slack     Arithmetic (ns)
==================================  ========  ===========================================================
``DOUT`` to capture flip-flop (2P)  1.29 ns   6.667 + 0.6 - 5.32 - 0.1 wire - 0.1 setup - 0.19 - 0.27 OCV
Flip-flop to ``MEN``                5.00 ns   6.667 - 0.6 - 0.46 setup - 0.19 - 0.42
Hold of ``ADDR``                    0.12 ns   0.42 - (0.85 - 0.6 + 0.05)
Hold of ``DIN``                     -0.08 ns  0.42 - (1.05 - 0.6 + 0.05)
==================================  ========  ===========================================================

The data pins are the tight ones. With OCV the effective advance is a little
less than the built 0.6 ns, so ``DIN`` needs about 0.75 ns to close without
cells. The setup side allows that easily. We therefore give the tree builder
0.6 ns as the least advance and aim for 0.75 ns. Whatever the tree reaches,
the clock tree report on the macro pins at both corners decides, and hold
repair closes what is left on the data pins with single buffers. At the fast
corner the advance shrinks roughly with cell delay, to about 0.3 ns, against
0.40 ns of hold and about 0.2 ns of flip-flop delay, which leaves about
0.05 ns and is measured in the same report.

Floorplan
=========

Die size
--------

The die is a 1.5:1 rectangle, wider than tall, fixed at RTL freeze. Its core
is sized for 62% starting utilization: the cell area of the netlist that
placement starts from, plus the macro area, over the core area. That netlist
is the synthesized one with scan flip-flops in place of plain ones and without
the buffer trees that synthesis builds for fan-out. The placer would take
those trees out and buffer the nets again by place, so the scan stage removes
them before the die is sized, and placement reports what it adds back. The
core margin is 20.16 um (42 sites) at the sides and 22.68 um (6 rows) at top
and bottom, and the die is whole rows of 3.78 um up and whole sites of 0.48 um
across.

.. code-block:: text

   core area   A = (cell area + macro area) / 0.62
   die         H = core height + 2 x 22.68 um, rounded up to whole rows
               W = 1.5 x H, rounded up to whole sites

The macro area is 8 x 702.83 x 136.97 um (0.770 mm2) plus 16 x 784.48 x
118.78 um (1.491 mm2), 2.261 mm2 in all.

==============================  ==========  ==========  ========================
Case                            Cells       Macros      Die
==============================  ==========  ==========  ========================
Release 1.0, first synthesis    1.82 mm2    2.26 mm2    3197.76 x 2131.92 um, 6.817 mm2
Largest die under 7 mm2         1.928 mm2   2.26 mm2    3237.60 x 2158.38 um (571 rows), 6.988 mm2
==============================  ==========  ==========  ========================

Release 1.0 was sized with the buffer trees counted (0.049 mm2 at 16 lanes),
so its starting utilization by the rule above is 61.2%. The die of 571 rows
holds 559 rows of core, 3197.28 x 2113.02 um.

Outline at RTL freeze
---------------------

Release 2.0's RTL was frozen with ``LANES`` at 32, and the outline is fixed
from its synthesis at 62% starting utilization (1.756 mm2 of cells as placement
starts, 2.261 mm2 of macros):

=================  ==============
Figure             Value
=================  ==============
``width``          3175.20 um (6,615 sites)
``height``         2116.80 um (560 rows)
``die_area_um2``   6,721,263.4
Core               20.16 um inside the die at the sides, 22.68 um at top and bottom
=================  ==============

Release 1.0 was frozen at commit ``9b0fe1d`` with a die of 3197.76 x 2131.92 um
(6,817,368.5 um2). One RTL change followed it: synthesis reported that the
tracker's pair-sum reads could pass the end of their six-entry arrays, so the
selects were cut to the six pairs (commit ``d40eecf``), and the outline stayed
as frozen. Later RTL changes of release 2.0 likewise need a reason from a
report, a review or a failing test.

Macro placement
---------------

The data flow runs west to east. Every macro has all its signal pins on its
bottom edge in Metal2, spread over the whole width, so we face the pin edges
of each pair of macros toward a shared logic channel. A pin edge never faces
the die edge or another macro's back.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Block
     - Placement
   * - Ring column
     - The eight ring macros stand in one column against the west core edge,
       centred, in four face-to-face pairs (one R0, one MX). Each pair has a
       130 um logic channel between its pin edges. The column is about
       8 x 137 + 4 x 130 um, 1.65 mm with gaps, inside the 2.12 mm core
       height.
   * - Lane array
     - Fills the middle from the ring column to the store, from the south to
       the north edge. The crossbar sits at the east face of the ring column
       at mid-height, and the groups' operands fan out from there.
   * - Store
     - Two blocks of eight macros against the north-east (bank 0) and
       south-east (bank 1) core corners, each two macro columns with a
       110 um corridor between them (1.68 mm in all) and four high in two
       face-to-face pairs with logic channels. The corridor has no rows, and
       carries the wires from the east macros to the logic west of them.
   * - East logic
     - Between the store blocks at mid-height: read-modify-write, drain,
       tracker, correction and the east register slice.
   * - ``csr``
     - South-west corner under the ring column, beside the AXI4-Lite pins.
   * - ``mbist``
     - Near the middle of the south edge.

Each ring macro has 372 signal pins. Within a pair the port A data and
address, the port B address and the BIST bus are shared, and the BIST data and
masks are expanded beside each macro, so a pair sends about 200 nets out of the
east mouth of its channel. A 130 um channel offers about 300 horizontal tracks
a layer on Metal3 and on Metal5 at the 0.42 um pitch, about 600 in all. An
80 um channel had about 360, which could not carry the 410 nets of an unshared
pair. The
store channels are 134 um, one row more, because their nets all turn into the
corridor at one end and the first layout at 130 um overflowed there by one
track. The global route reports the overflow of every channel.

A store macro's n-well reaches 0.225 um past its pin edge. The first cell row
above a pin-up (MX) store macro must therefore be an unflipped row, whose p-well
faces the macro, or the kit's minimum p-well width between n-wells (NW.b1,
1.8 um) fails. The floorplan asks for that row and moves the macro row by one
row pitch where it is flipped, together with the rows built after it, so no
channel loses height.

Halos of at least 20 um keep cells off macro edges outside the channels.

The strip south of the lowest ring macro, where the csr sits, is the place in
the core farthest from the supply taps (Routing and grid). Global placement holds it
to 30% cell density, so that whatever logic lands there draws little current;
left free, the placer once filled it to 56% with a lane group's registers.

Strong drivers (``sg13g2_inv_4``, ``inv_8``, ``inv_16``, ``buf_8`` and
``buf_16``, clock buffers among them) keep four free sites on their right in
every legalisation, so that no two of them draw their peak current from one
stretch of Metal1 rail side by side, and the decap fill can take the gap. Two
abutted ``inv_4`` of one repair chain once held the block's worst dynamic drop.

Lane groups
-----------

The lane groups sit between a single source and a single sink. Every cycle
port B of the eight ring macros gives one 256-bit word, which reaches the
crossbar's pick stage at the east face of the ring column, near mid-height.
The pick stage selects each group's channel ``i``, channel ``j`` and prefetch
word, and one delivery register per group carries them to the group's input
stage. The sample word therefore fans out from one point on the west side to
all four groups. At the other end the 32 lanes' output registers converge on
the sum collector, which walks them one a cycle into the store's
read-modify-write and so into the 16 store macros in the north-east and
south-east corners. The data flow wants each group as one compact block in the
lane array between the ring column and the store, with no group lying across
another's wires, the crossbar at the west side of the array and the collector
at its east side near mid-height.

We do not fence the groups. Inclusive regions at 24 lanes pushed other logic
into the ring channels and left 202,648 gcells over at global routing
(``runs/layout_32.rst``), so the timing-driven placer places the groups by
itself. Synthesis keeps hierarchical names only on registers and clock gates.
``make lane-placement`` (``scripts/lane_placement.py``) therefore counts a
logic cell to a group when every register that its outputs reach belongs to
that group. The table is its output on the placed DEF of L32-2, the release
2.0 layout, with the groups listed from south to north. The box holds the 10%
to 90% range of the group's cells in each axis. Own share is the group's part
of all cell area inside that box, and the last column is the part of the
group's cell area that lies between the ring column's east edge
(x = 723.0 um) and the store blocks' west edge (x = 1461.6 um).

=====  ======  ==============  ============  ============  =========  =============
Group  Cells   Centroid (um)   Box x (um)    Box y (um)    Own share  In lane array
=====  ======  ==============  ============  ============  =========  =============
2      16,043  1118, 391       833 to 1381   195 to 588    97.2%      97.7%
0      16,116  1205, 979       968 to 1459   781 to 1185   96.1%      87.7%
1      16,143  1282, 1637      1050 to 1496  1325 to 1949  92.2%      86.2%
3      16,176  696, 1884       266 to 1000   1593 to 2054  84.8%      57.2%
=====  ======  ==============  ============  ============  =========  =============

.. figure:: lane_groups.png

   Lane groups of L32-2 after placement, drawn by ``scripts/lane_placement.py``
   (``make lane-placement``) from the placed DEF. Group 0 is red, group 1 blue,
   group 2 green and group 3 orange, the crossbar black and the sum collector
   magenta. Other logic is light grey and the macros are mid grey. North is up.

The placer did what the data flow asks for three of the groups. Groups 2, 0
and 1 lie one above another, each as a band across the lane array, and group 0
sits next to the crossbar (centroid 715, 1094 um). No two boxes overlap, and
every group has over 95% of its cells in 50 um bins where it owns more than
half of the cell area, so the groups do not interleave. Groups 0 to 2 have
their delivery registers between the pick stage and the group, as the crossbar
intends, so the run from the ring column to the farthest lane is split into
two register stages.

The weak point is area. The lane array has 1.463 mm2 of rows, and at the
placed density of 64.4% it holds 0.942 mm2 of cells. The four groups alone come
to 0.947 mm2, and the crossbar and the collector need room there as well, so
0.17 mm2 of group logic lands outside the array. Group 3 takes the north-west
corner above the ring column and the mouth of the top ring channel, which also
carries ring nets. Groups 0 and 1 reach about 13% into the east logic and the
west store channels. The collector's walk mux spreads thinly over the middle
of the die (box 892 to 1695 um by 633 to 1529 um, own share 5%), and its
centroid (1232, 1207 um) lies near mid-height, where groups 0 and 1 are close
and groups 2 and 3 are not. The outline is frozen, so the array cannot be
widened.

What this costs shows in the register distances of the same run and in the
slack of the routed L32-2 layout at the slow corner in functional mode
(``make lane-slack``, on the slow parasitics of the views). Feed is the
distance from the crossbar's delivery registers to the group's registers that
they load, and drain is the distance from the group's registers to the
collector's. Both are means, with the largest in parentheses. Product slack is
the worst path from the group's input stage to its product registers.

=====  =============  ===============  ===========  =============  ===========
Group  Feed (um)      Drain (um)       Feed slack   Product slack  Drain slack
=====  =============  ===============  ===========  =============  ===========
2      220 (941)      1,051 (1,707)    3.657 ns     0.167 ns       1.893 ns
0      107 (326)      442 (895)        3.755 ns     0.202 ns       2.410 ns
1      367 (718)      444 (936)        2.988 ns     0.181 ns       2.684 ns
3      188 (834)      1,200 (1,680)    3.553 ns     0.164 ns       1.617 ns
=====  =============  ===============  ===========  =============  ===========

Group 3 pays for its corner. Its delivery registers sit in the ring channels,
612 um on average from the pick stage (up to 1,704 um), against 270 to 359 um
for the other groups, and the worst pick-to-delivery path, on group 3's
prefetch word, has 1.380 ns of slack. Its drain is the longest and has about
1 ns less slack than group 1's. Every feed and drain path, and the run from
the pick stage to the delivery registers, still keeps more than 1.3 ns,
because each long wire has a cycle of its own. The tight lane paths are inside
the groups, where the input stage's channel ``i`` fans out to eight
multipliers, so they depend on the group's own spread. The most compact group,
group 0 (box half-perimeter 895 um), has the most slack there and group 3
(1,195 um) the least. The ECO stage's own extraction put the worst of these
paths at 0.09 ns (``runs/layout_32.rst``), and sign-off's worst functional
path of the layout (run F3, 0.135 ns) lies in the correction. Past the
collector, the worst path into the store's registers has 0.312 ns.

The placement therefore serves the data flow. Its one fault, group 3 in the
north-west corner, comes from the lane array's size, and the slack that it
costs on group 3's delivery run and drain is absorbed by the register stages.

Pins
----

=====  ====================
Edge   Pins
=====  ====================
West   ``s_axis_*``, at the mouth of a middle ring channel
East   ``m_axis_*``, beside the register slice at mid-height
South  AXI4-Lite, ``tc_integ``, ``tc_cal`` and ``irq`` in the west part, then clocks, resets and the test and BIST ports
=====  ====================

Registers that the west stream enables within the cycle but that are read far
away (the strobe stamp's batch counter, read by the sequencer in the east, and
the two framing-error toggles, read by ``csr``) are held just east of the ring
column at the stream's mouth through global placement, so that the 3.67 ns
left inside the block for the port path is not spent on a wire across the die.
The wires to their readers have the whole cycle.

Routing and grid
----------------

Signals route on Metal1 to Metal5. The macros block Metal1 to Metal3 and most
of Metal4, so a signal crosses a ring macro on Metal5, which runs horizontally.
The store macros are closed to global routes on Metal4 and Metal5: a route over
one could reach a pin in the row beside it only through the macro's edge gcell,
which has no vertical capacity in the router's grid (four such wires in the
first release 2.4 layout). No path relies on crossing a macro north to south.

The grid uses Metal1 rails, Metal5 straps over the macros, TopMetal1 straps
running north to south and TopMetal2 straps running east to west. The Metal5
straps cross the macros' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins on Metal4
and stay within each macro's footprint, which leaves the channels' Metal5
tracks to signals. Signals use nothing above Metal5, so TopMetal1 and
TopMetal2 carry supply alone. Their straps are 20 um and 24 um wide (53% and
58% of the die, up to about 65% and 60% locally, under the 70% density limit),
each ``VSS`` strap 42 um east of its ``VDD`` strap. Six slots of straps lie
between two feeder pairs across the whole core, but for the corridor between
the two store columns, so that a rail meets a stack of each net every 71 um.
A pair of 20 um straps runs along the west core edge, and a pair of 10 um
straps along the east edge with ``VDD`` outside, ending 5 um from it. The rails
join TopMetal1 through via stacks eight cuts wide (3.3 um of a 20 um strap),
which leave most Metal2 and Metal4 tracks to signals. The run record
``runs/grid_ir.rst`` gives the static drops that set the widths, and
``runs/ir_dynamic.rst`` the dynamic drops that set the slots across the core,
the east pair and the eight cuts (release 2.3). TopMetal2 shapes wider than 5 um keep 5 um apart where they
run side by side for more than 50 um (the kit's rule TM2.bR), in straps and
rings alike. The grid is as dense over the ring column and the south-west as
over the lane array.

Each rail enters at five TopMetal2 taps, 30 um wide on the die edge, fixed by
the chip grid.

=======  ==============================  ====================
Rail     North edge, centred at          South edge, centred at
=======  ==============================  ====================
``VDD``  x = W/6, W/2, 5W/6              x = W/3, 2W/3
``VSS``  60 um east of each ``VDD`` tap  60 um east of each ``VDD`` tap
=======  ==============================  ====================

These ten points are the grid's only sources in every IR analysis.

Clocking
========

The ``clk`` tree has three kinds of sinks. The ordinary flip-flops are the
bulk, the 24 macros' clock pins (``CLK`` and ``BIST_CLK`` on the same net) are
built ahead of them as derived in `SRAM read and hold`_, and the clock gates
of the lane groups, the correction and the tracker each drive a subtree of
their own. The tree is built at the slow corner, with no more than eight sinks
per buffer to meet the kit's fanout limit.

The ``lite_clk`` tree serves only ``csr``, and built alone it would arrive
about 1.5 ns before ``clk``. That costs hold buffers on every configuration
bit read by the core and setup on the status paths. We therefore build it to
the insertion delay of the ``clk`` tree, within 0.2 ns at every corner on the
routed layout, and the inter-clock setup and hold reports after the tree, with
both clocks' latencies, confirm it. Routing lengthens the large ``clk`` tree
by 0.15 to 0.19 ns more than the short ``lite_clk`` tree, so on the tree's
estimated wires ``lite_clk`` is built 0.08 ns past ``clk``'s mean. The AXI4-Lite, strobe and ``irq`` ports are timed
against ``lite_clk`` itself at the boundary, not against ``clk``.

In scan shift both clock ports carry the 25 MHz test clock, and the clock gates
are open through ``scan_en``.

Power
=====

IR budget
---------

The limit is a static drop of 2% of the supply per rail at 1.25 times the
power-virus power, and 2% under the sustained workload. Static drop scales
with current, so the virus limit becomes 2% / 1.25 = 1.6% at the virus power
as simulated, or 19.2 mV at the typical 1.2 V. This is how sign-off holds it.
The sustained workload is held to 2% by the project's own IR script.

The block is one level of the chip. The drop of the chip grid up to our taps
adds to ours, so the chip's budget is shared out between the levels, and the 2%
above is this block's share, measured from the taps.

The virus runs every lane at full rate on full-scale samples chosen by the
Hamming-distance model of register switching to flip the most register bits
each cycle, while one bank accumulates, the other drains and the tracker runs.
A first estimate of its power is 150 to 250 mW, about 30 to 40 mA a tap. The
measured figure comes from the virus run on the final netlist.

The peak current sits in the lane array at mid-die, about 1 mm from the
nearest taps. The ring column reads all eight macros every cycle and lies as
far from the taps, and a sheet estimate at about 240 mW puts the worst drop at
the west edge, 24 mV with a uniform 5% grid and about 15 mV at 8%. A uniform
grid of under about 8% metal coverage a rail would miss 19.2 mV, which is why
the grid is densest over both. The static IR run on the virus reports where the
worst point lies.

Electromigration
----------------

Every wire and via of the grid and of the signal and clock nets must carry its
average current for the chip's life. The kit states the limits in the SG13G2
Process Specification (section 2.15, Maximum Current Densities, and note A.v
in section 4, Measurement Conditions): DC average figures that reach fewer than 0.01%
failures in 11 years at 105 C. The technology LEF repeats them as
``DCCURRENTDENSITY AVERAGE`` on every metal and via layer, TopMetal2 included,
but not on the contact layer.

The LEF/DEF 5.8 Language Reference (Layer (Cut)) reads a cut layer's
``DCCURRENTDENSITY`` in milliamperes per square micron of cut. The kit means
milliamperes per via, as the specification's table says. Read the LEF's way,
0.4 on a 0.19 um Via1 cut would allow 0.014 mA a cut, 28 times less than the
kit's figure. We take the specification's unit. A via array then carries its
cut count times the figure, on the assumption that its cuts share the current
evenly.

Narrow Metal1 to Metal5 wires have a fixed current limit rather than a density.
The two rows of a layer agree at the width where they meet, so a wire's limit
is the larger of the two.

=========  =====  =====  =========  =========
Layer      Limit  Unit   Width min  Width max
=========  =====  =====  =========  =========
Metal1     0.36   mA     0.16       0.36
Metal1     1      mA/um  0.36       \-
Metal2     0.6    mA     0.20       0.30
Metal2     2      mA/um  0.30       \-
Metal3     0.6    mA     0.20       0.30
Metal3     2      mA/um  0.30       \-
Metal4     0.6    mA     0.20       0.30
Metal4     2      mA/um  0.30       \-
Metal5     0.6    mA     0.20       0.30
Metal5     2      mA/um  0.30       \-
TopMetal1  15     mA/um  1.64       \-
TopMetal2  16     mA/um  2.00       \-
Cont       0.3    mA     \-         \-
Via1       0.4    mA     \-         \-
Via2       0.4    mA     \-         \-
Via3       0.4    mA     \-         \-
Via4       0.4    mA     \-         \-
TopVia1    1.4    mA     \-         \-
TopVia2    10     mA     \-         \-
=========  =====  =====  =========  =========

A cut layer's limit is per cut. The grid never uses the contact layer, whose
figure applies inside the cells, so no check of ours reads it.

The specification gives no figure at another temperature, width or duty, and
no AC or RMS limit. Both checks therefore hold each average current to the
105 C figures. The slow corner's 125 C is where timing is signed off, and it
would take a lifetime model with an activation energy and a current exponent,
which the kit does not give, to move the figures there. Each check reports
its worst ratio, so the headroom is visible. A signal net's current reverses
with every transition, and the DC average figure applied to its rectified
average current is the conservative reading.


Decoupling capacitance
----------------------

The flip-flops' clock pins and the macros' accesses draw their charge within a
few hundred picoseconds of each clock edge, and the lane multipliers and their
glitches within the next nanosecond or so. The block's own decoupling
capacitance is the kit's decap cells, MOS capacitors between the rails
(``sg13g2_decap_8`` of 7 sites with 2.84 um2 of gate, ``sg13g2_decap_4`` of 4
sites with 1.42 um2), placed in the rows' free sites.

The fill stage places them after the last detailed route, so the placement,
the clock tree and every wire are those of the routed layout. It fills the rows
with plain fill first and writes that layout out, which is the start of the
frozen check (``make fill-frozen``; on the first release 2.3 layout it was the
2.2 layout byte for byte). It then packs
every run of free sites with the mix of the two cells that gives the most gate
area and leaves plain fill only in the gaps that are left. A decap cell's own
Metal1 reaches to within 0.13 um of its sides, against a Metal1 spacing of
0.18 um, so the fill can refuse a site near a signal net's Metal1. The router
keeps signals on Metal2 to Metal5 and lands on Metal1 only inside cell pins, so
no such site exists here, and the kit's whole deck found no marker with decap
in every free run (``runs/decap_fill.rst``).

Each cell's capacitance between the rails is measured with ngspice from the
kit's cell netlist and device models at the corners of the Liberty views
(``make cell-capacitance``, decks in ``spice/``). The small-signal capacitance
at 100 MHz is taken, flat within 1% from 10 to 100 MHz.

=====================  ========  ========  ========  ========
Cell                   Area um2  Typical   Slow      Fast
=====================  ========  ========  ========  ========
``sg13g2_decap_8``     12.70     35.47 fF  33.77 fF  36.87 fF
``sg13g2_decap_4``     7.26      17.92 fF  17.07 fF  18.62 fF
``sg13g2_sdfrbpq_1``   63.50     30.84 fF  30.22 fF  31.44 fF
``sg13g2_xor2_1``      14.52     8.32 fF   8.09 fF   8.53 fF
``sg13g2_nand2_1``     7.26      3.77 fF   3.68 fF   3.86 fF
``sg13g2_inv_1``       5.44      2.34 fF   2.30 fF   2.38 fF
=====================  ========  ========  ========  ========

The typical corner is the kit's ``mos_tt`` at 1.20 V and 25 C, slow ``mos_ss``
at 1.08 V and 125 C, and fast ``mos_ff`` at 1.32 V and -40 C. A decap cell gives
about 12.5 fF per um2 of gate, or 2.8 fF per um2 of row. Logic that is not
switching also holds charge between the rails, through its gate and junction
capacitance. We count it only for the cells measured the same way, each in its
quiescent states (the flip-flop in all eight states of clock, data and stored
bit; the others in every input state, mean taken), which covers the flip-flops,
the XOR and XNOR gates of the lane multipliers and the commonest small gates.
All other cells and the macros count as none, so the block's capacitance is a
lower bound, and so is every figure below that rests on it.

The release 2.5 layout holds 106,452 ``sg13g2_decap_8`` and 25,328
``sg13g2_decap_4`` cells, 1.536 mm2 of free sites (run Y26, ``make
decap-report``; release 2.4's layout held 106,693 and 25,604, 4.243 nF). Each
cell takes the region of the nearest cells
that belong to a unit, as in the dynamic drop below.

=====================  =========  =========  ========  =========  =========
Region                 decap_8    decap_4    mm2       nF typ     nF fast
=====================  =========  =========  ========  =========  =========
Ring column            12,119     2,571      0.173     0.476      0.495
Lane group 0           5,802      3,022      0.096     0.260      0.270
Lane group 1           6,279      2,910      0.101     0.275      0.286
Lane group 2           7,621      2,950      0.118     0.323      0.336
Lane group 3           6,394      2,981      0.103     0.280      0.291
Store banks            37,900     2,870      0.502     1.396      1.451
East logic             14,300     4,080      0.211     0.580      0.603
Tracker and control    16,037     3,944      0.232     0.640      0.665
Block                  106,452    25,328     1.536     4.230      4.397
=====================  =========  =========  ========  =========  =========

The store banks hold a third of it, in the rows beside the macros that the
logic leaves empty.

The free sites set how much decap fits. The lane array's rows are about 64%
full, and its four groups hold 1.33 nF of decap at the typical corner. They
draw about 1.2 nC a cycle at 1.25 times the virus power with glitches, 0.7 nC
of it above the cycle's mean current, and their decap gives up 53 pC within a
drop of 40 mV (1.33 nF x 40 mV), a few percent of a cycle's charge. The decap
therefore smooths the edge pulses within the block, and the chip's own grid,
decap and package supply the rest. The integration notes give the charge
budget of each region for the chip.

Dynamic supply drop
-------------------

Static IR averages the current over a whole window. The dynamic analysis
(``make ir-dynamic``) follows the current through the heaviest cycles in steps
of 10 ps and solves both rails together, so that the figure at a cell is its
effective drop, ``VDD`` minus ``VSS`` there, against the ideal supply at the
taps. It is the block grid's resistive peak drop with the block's own
capacitance. The package, the chip's grid and their inductance are outside it
and belong to the chip's analysis, for which the views carry a block power
model (integration notes, Dynamic supply).

The target is a peak effective drop of at most 10% of the corner's supply at
every cell, static part included: 120 mV at the typical corner (1.20 V) and
132 mV at the fast corner (1.32 V). It holds at 1.25 times the virus current
and at the sustained workload's current, both with glitches, as the static
limit does. The fast corner is judged because its cells switch in about 0.65
times the typical time with about 1.1 times the charge, so the same cycle's
peak current is about 1.7 times higher.

Current in time
~~~~~~~~~~~~~~~

The current comes from the SDF-timed simulation of the routed netlist that
``make glitch-power`` runs, with the inputs driven 4 ns after the edge. A first
timed run over the glitch window (5,700 cycles) weighs every cycle by its
register toggles, each weighted by the zero-delay power of the logic that the
register drives, and by its macro accesses. The twelve heaviest cycles (at
least three apart) and four random ones are then dumped in full with a warm-up
cycle each, and the four of highest switched charge are kept. The fast corner
takes the same cycles with the fast SDF.

Every pin event in those cycles is charged at its cell and time as the power
analysis charges it. An output transition carries half its net's capacitance
(wire and pins) times the supply, and every pin carries its Liberty internal
energy for its slew, load and when-state (the flip-flops' clock and data pins
included). A macro's access energy sits on its clock pin and is spread over its
clock-to-output time. Each event becomes a rectangular pulse centred on its
time in the timed run, as wide as the full swing of its slew (the Liberty's
20 to 80% slew over 0.6). The parts of a pulse that reach past either end of
its segment lie in time that is not simulated and are left out. Leakage is a
constant current.

Two readings of the Liberty differ. Evaluated at each event, the when-states
charge 3.6% more than the timer in the virus window, because the timer weighs
each state by its pins' duties as if they were independent (a D-pin glitch
happens while the clock is high, for example), and because it gives the macros'
read-data nets no activity. The current uses the timer's own weighting and
leaves those nets out, so that it charges what the power analysis charges. A
macro's access energy depends on its three enables together, and the timer's
product of their duties differs from the accesses in the dump by up to 23%, so
each macro's accesses keep their times and shares but are scaled to the
timer's energy for that macro. Averaged over the kept cycles, each region's
current must then match the timer's power of the same activity within 2%.

Grid and capacitance
~~~~~~~~~~~~~~~~~~~~

The network of each rail is the one that the grid analysis itself writes for
the layout (``write_pg_spice``), with the ten taps held at the ideal supply.
The two rails are solved as one network, with each cell's capacitance between
its own ``VDD`` and ``VSS`` nodes and its current drawn from one into the
other. Solving each rail alone against a fixed reference would halve the
decap's effect. Nodes without a load and with at most two links are eliminated
exactly, which leaves 2.24 million of 3.67 million nodes. The solve is backward
Euler at the 10 ps step with one factorization a case, and halving the step
moves the peak by 1.3%. Each kept cycle starts 2 ns before its edge from the
static solution there, which lies after the last glitches of the cycle before
and many grid time constants ahead of the edge.

The grid's resistance from the taps (run Y23b) is 23 mOhm a rail for the block
and 32 to 54 mOhm a rail for each region (drawing in proportion to its own mean
current); on 2.2's grid it was 27 and 55 to 88 mOhm. A lane group holds about
0.33 nF of decap and 0.08 nF of measured logic, so its own time constant is
about 0.048 Ohm x 0.41 nF = 20 ps, and the block's about 0.023 Ohm x 4.9 nF =
0.11 ns. Both are shorter than the edge pulse, which lasts about 0.4 ns (on the
first layout the current's peak lay 2.1 to 2.2 ns after the port's edge at the
typical corner, inside the registers' clock arrivals plus their clock-to-output
time). The peak
is therefore mostly the resistive drop of the instantaneous current, and the
decap cuts it only where its charge lies near the load.

The method is proved on every run. An isolated node whose capacitance is read
from the measured table as the solver reads it follows
``I R (1 - exp(-t/RC))`` under a current step within 1%; with every capacitance
set to zero each step equals the static solution of that instant's currents;
each region's current matches the power analysis within 2%; the current's
peaks fall at the SDF's clock arrivals; and a missing or unread input stops the
run. Each proof was seen to fail on a bad input (``runs/ir_dynamic.rst``).

Result and levers
~~~~~~~~~~~~~~~~~

The first release 2.3 layout (2.2's grid) missed the target at 17.5% typical and
24.9% fast at 1.25 times the virus (run Y23), worst at the east core edge, where
the rails ran up to 44 um beyond the last rail stack. ``make ir-dynamic-split``
splits a cell's drop into the layers' shares (the drop at a node of a resistive
network with grounded taps is the sum over its resistors of R times the
resistor's current under the load times its current under a unit load drawn at
that node, so the shares add up exactly). It put most of the drop on the rail
ends and the four-cut rail stacks, and three grid attempts followed
(``runs/ir_dynamic.rst``): TopMetal1 slots across the core and a narrow east
edge pair with ``VDD`` outside (DG1), with eight-cut stacks west of the store
(DG2), and with eight-cut stacks everywhere (DG3). Release 2.3 builds DG3
(section Routing and grid), and releases 2.4 and 2.5 keep that grid with
placements of their own. With decap (run Y26 on the release 2.5 layout; release
2.3's layout in brackets, run Y23b):

=====================  ======================  ======================  ======================
Case                   Typical                 Fast                    Lane groups (typ/fast)
=====================  ======================  ======================  ======================
Virus x 1.25           9.2% (111 mV) [9.6%]    13.7% (181 mV) [13.5%]  8.4-8.9% / 13.0-13.6%
Sustained workload     7.6% (92 mV) [8.0%]     11.8% (156 mV) [11.8%]  6.5-7.6% / 9.9-11.8%
=====================  ======================  ======================  ======================

The typical corner meets the target; the fast corner does not. At the fast
corner under the virus the worst cell is a small cell of the east logic
(``_192267_`` at (2413, 1255) um) 2.9 um from a ``buf_16`` repair buffer on
its row, and under the sustained workload an ``inv_4`` of lane group 3 in the
north-west corner (``_131454_`` at (185, 2041) um) with another ``inv_4`` in
the row above, on the shared rail. Release 2.3's fast worst was also beside a
``buf_16`` repair buffer. The levers left are slots in the corridor between the store
columns, wider top metals within the 70% density, keeping the correction's
registers off the east edge, and decap or smaller drivers beside the large
buffers, which changes placement; the chip's decap and package come on top of
this block-level figure.
