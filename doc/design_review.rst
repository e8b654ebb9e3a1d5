Mezereon-XCORR design review
============================

The plan was reviewed before design work by working concrete cases through it,
and read again for the tracker, resets and integration control (rows R2).
Rows DR-13 to DR-19 are the review of the release 2.0 plan, rows R3 a
second reading of its area recovery, rows R4 a reading of release 2.1 as a
hand-off, on electromigration and glitch power, and rows DR-20 to DR-24 the
review of the release 2.3 plan for decap and the dynamic supply drop. Rows
DR-25 to DR-27 are faults found in the release 2.3 RTL, each against a rule of
the interface specification or the specification.
Bench runs are named by their plusargs, flow runs by their record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-1
     - Ingress runs one to two batches ahead of processing. Powers latched at the bank swap came from the next batch, and a strobe taken at once moved the boundary by 96 to 145 sets.
     - serious
     - Strobes are stamped with the next set index and the boundary is the first batch starting at or after it. Powers are summed per batch and added when the batch starts.
     - ``+test=integration``: one-batch integrations, an amplitude step at a known set, source at 60 cycles a set and at full rate, ``m_axis_tready`` throttled.
     - passes on RTL (37aab94)
   * - DR-2
     - The last slot's sums leave the collector about 100 cycles after the boundary. With the swap at the boundary they landed in the new bank and collided with its drain.
     - serious
     - Sums are tagged with slot, bank and first-batch bit. A bank drains only after its last tagged write, and is written again only after its drain ends.
     - ``+test=integration`` (one- and two-batch integrations, every word checked), ``+test=overrun``, and the one-access assertion in the store.
     - passes on RTL (37aab94)
   * - DR-3
     - One beacon phase per site pair. Four antennas in a line at half-wavelength spacing give 1 - 1 + 1 - 1 = 0, so the pair sums vanish and the loop tracks noise.
     - serious
     - One beacon phasor per channel. Each lag-0 visibility is rotated by its baseline's expected phasor before summing.
     - ``+test=tracker`` with that site layout and injected site drifts. The loop must converge to the drifts.
     - passes on RTL (37aab94)
   * - DR-4
     - The first batch after a reset prefetched 15 ring words not written since the reset, so 1,800 of the first frame's 1,920 visibilities were wrong.
     - serious
     - After a core reset the first 15 sets serve only as history.
     - ``+test=core_reset`` in mid-traffic, first frame checked against the model, in four-state simulation and from a random start state.
     - passes on RTL (37aab94)
   * - DR-5
     - Clearing a toggle at one end of a crossing made the other end see a strobe that never came, and an asynchronous reset changed flip-flops that the other clock was sampling.
     - serious
     - Crossing flip-flops are cleared synchronously from the alive flags, and each side ignores the other while it is in reset.
     - ``+test=core_reset``, ``+test=lite_reset``, ``+test=both_reset`` in mid-batch at the minimum length, after odd and even strobe counts.
     - passes on RTL (37aab94)
   * - DR-6
     - ``rst_n`` after beat 3 sent beat 4 to ring macro 0, so channels 0 to 7 swapped with 8 to 15 in every later frame. A 7- or 9-beat set did the same.
     - serious
     - ``s_axis_tlast`` marks beat 7. After a reset or a framing error ingress drops beats up to and including the next ``tlast`` and counts the error.
     - ``+test=framing`` with 7- and 9-beat sets and ``rst_n`` after beat 3, later frames and ``FRAMING_ERRORS`` checked.
     - passes on RTL (37aab94)
   * - DR-7
     - Raising ``bist_mode`` in mid-slot accessed the macros next to a ``*_BIST_EN`` change, and after BIST the datapath went on with March data.
     - serious
     - ``bist_mode`` holds every unit but the BIST in reset, and ``*_BIST_EN`` changes only between idle cycles.
     - ``+test=bist``, raised and dropped in mid-traffic, with the wrapper assertion and a checked frame after.
     - passes on RTL (37aab94)
   * - DR-8
     - An 80 um ring channel offered about 360 horizontal tracks for the 410 nets of a macro pair.
     - serious
     - Buses shared within a pair, BIST patterns expanded beside each macro, 130 um channels, Metal5 straps kept over the macros.
     - Floorplan with macros, pins and grid taken to global route, with an overflow report per channel (run record in ``runs/``).
     - passes: global route overflow 0 on every channel (run R6, ``runs/route_first.rst``)
   * - DR-9
     - Choosing ``LANES`` by cell count alone moved a 96,000-cell design to 40 lanes, 1.99 mm2 of cells and a 7.07 mm2 die.
     - serious
     - ``LANES`` is the value nearest 105,000 cells among those whose die stays within 7 mm2.
     - ``runs/synth_lanes.rst`` (area at two values of ``LANES``) and the CI die-area check.
     - done: ``LANES`` = 16, outline 6.817 mm2
   * - DR-10
     - The slow Liberty asks 0.85 to 1.05 ns of hold on SRAM address and data, and a flip-flop beside the pin gives about 0.42 ns. About 1,100 delay cells would crowd the ring channels.
     - minor
     - Macro clock pins run at least 0.6 ns ahead of their flip-flops. Data pins need about 0.75 ns, and hold repair closes what the tree leaves.
     - Clock tree run record: setup and hold on the macro pins at the slow and fast corners.
     - passes: macro clock lead 0.73 to 1.30 ns at the slow corner, sign-off hold met (run R6)
   * - DR-11
     - A sheet estimate at about 240 mW put the worst drop at the ring column: 24 mV with a uniform 5% grid.
     - minor
     - The grid is as dense over the ring column and the south-west as over the lanes.
     - Static IR run on ``+test=virus``, with the place of the worst drop.
     - passes: sign-off reads 0.51% and 0.55% on the virus, the project's script 1.51% and 1.45% on its own virus estimate and 0.88% and 0.85% sustained; the worst point lies at the north-west corner, the north end of the ring column (run S3, ``runs/grid_ir.rst``)
   * - DR-12
     - A separate small ``lite_clk`` tree arrives about 1.5 ns before ``clk``, costing hold buffers on every configuration bit and setup on status paths.
     - minor
     - The ``lite_clk`` tree is built to the ``clk`` insertion delay within 0.2 ns.
     - Clock tree run record: inter-clock setup and hold and both latencies at both corners.
     - passes: ``lite_clk`` within 0.102, 0.028 and 0.017 ns of ``clk`` at the slow, typical and fast corners (run R6)
   * - R2-1
     - The expected beacon phasor was formed with the conjugate on the wrong channel. With unequal, non-zero beacon phases the rotation doubled the beacon phase instead of removing it.
     - serious
     - The expected phasor is ``Bi * conj(Bj)``, matching ``V = X_i * conj(X_j)``.
     - ``+test=tracker`` with unequal, non-zero beacon phases and samples generated from the geometry by the model.
     - passes on RTL (37aab94)
   * - R2-2
     - A reset assertion reached crossing flip-flops asynchronously, so a configuration bus or toggle could change at an arbitrary time against the other clock.
     - serious
     - Flip-flops read by the other domain have no asynchronous reset and are cleared through D while their side is not alive.
     - ``+test=lite_reset``, ``+test=core_reset``, ``+test=both_reset`` from a random start, in each cycle of a transfer, and the crossing check.
     - passes on RTL (37aab94)
   * - R2-3
     - A receiving-domain reset cleared a sampler under a toggle left at 1, and the next edge after release reported an event.
     - serious
     - Both ends of every event crossing are cleared by either reset. The ``lite_clk`` side's core flag is ANDed with the ``clk`` flag, since on its own it can fall four ``clk`` cycles after the core clears its toggles.
     - ``+test=core_reset`` and ``+test=lite_reset`` with every toggle at 1 (odd strobe and frame counts), ``IRQ_STATUS`` and counters checked.
     - passes on RTL (37aab94)
   * - R2-4
     - With the east side stalled through a calibration frame, the next drain started before the tracker finished, so part of that frame used the old phasors.
     - serious
     - The frame after a calibration frame waits until the tracker is done.
     - ``+test=tracker`` with back-to-back drains, east stalled through the calibration frame, then ready.
     - passes on RTL (37aab94)
   * - R2-5
     - With no strobe, batches belonged to no integration, and an integration with no further strobe grew past 256 batches and overflowed its count.
     - serious
     - Batches before the first boundary are discarded. An integration closes at 256 batches with the truncated flag, and later batches are discarded until the next boundary.
     - ``+test=overrun``: the discard case (first strobe after batch 1) and a run of 258 batches with one strobe, truncated at 256.
     - passes on RTL (37aab94)
   * - DR-13
     - Reading the beacon phasors from ``csr`` instead of the tracker's copy splits a calibration drain. A ``BEACON[5]`` write at frame word 800 leaves baselines (0,5) to (3,5) on the old phasor and (5,8) to (5,15) on the new one, so pair sums 0, 3 and 4 differ from the model. An AXI4-Lite reset in mid-drain does the same.
     - serious
     - The copy stays, and its 512 flip-flops are not counted as savings.
     - ``+test=lite_reset``, which resets the ``lite_clk`` domain between words 200 and 400 of a drain and checks the frames after it.
     - passes on the 2.0 RTL and netlists (sign-off run S1)
   * - DR-14
     - One ``DOUT`` register a store bank leaves memory BIST without its compare. The March reads all 16 store macros in one cycle, so one register a bank would need an XOR tree and an 8:1 select in the 1.25 ns after ``DOUT``, or a March of about 41,000 cycles against the 5,376 to 5,408 that the testbench accepts.
     - serious
     - Every macro keeps its ``DOUT`` register.
     - ``+test=bist`` and ``make bist-check`` on the final netlist, with and without an injected fault.
     - passes: ``make bist-check`` on the L32-2 netlist, 5,387 cycles, both faults caught
   * - DR-15
     - The 32-lane budget did not close. The die is whole rows and sites, so 7 mm2 holds 1.928 mm2 of cells, not 1.935, and what is left after DR-13 and DR-14 gives 0.10 to 0.2 mm2 where 32 lanes need 0.5.
     - serious
     - Release 2.0 aims at 24 lanes with a budget of 1.90 mm2, a margin of 1.5%.
     - Synthesis at 24 lanes with the area by unit before and after each change (``runs/lanes24_baseline.rst`` and the records after it).
     - done: 1.800 mm2 with scan at 32 lanes, 1.545 mm2 at 24 (``runs/area_recovery.rst``)
   * - DR-16
     - With the 2.0 budgets, the 1.0 rule (cell count nearest 105,000 within 7 mm2) picks 24 lanes over 32, and after recovery it could fall back to 16.
     - serious
     - ``LANES`` is the largest value within 7 mm2 and under 150,000 synthesized cells, and at least 24 (specification, Release 2.0).
     - Synthesis at 24 and 32 lanes with the outline of each.
     - done: ``LANES`` = 32, 40 lanes give 7.136 mm2 (``runs/area_recovery.rst``)
   * - DR-17
     - The tracker's pair sums cannot be summed one at a time. In drain order the lag-0 words of pairs (0,1), (0,2) and (0,3) interleave in runs of four, from word 49 to 849.
     - minor
     - Three open sums, reused for pairs 3 to 5.
     - ``+test=tracker`` with unequal site drifts.
     - passes on the 2.0 RTL and netlists (run S1)
   * - DR-18
     - The hold at an overrun is absorbed only once. With the source at the processing rate the backlog of a hold is never made up, so two holds of 1,500 cycles at 32 lanes use all 49 spare sets and ``s_axis_tready`` then falls at every batch end.
     - minor
     - The specification states the hold that the spare sets absorb (2,940 cycles in all at 32 lanes) and the ready cycles that the east side must give in each drain window (Integrations).
     - ``make overrun-allowance``: one set every 60 cycles and three holds of about 1,200 cycles. After two, the source sees only the prefetch's drops (15 cycles at most); after the third, 688 cycles low before each batch end, the allowance measured at 2,972 cycles (49.5 set times, since a batch's last set comes half a set before its end). It fails on a ring bound one set short (fault ``ring_bound_short``), which the testbench passes.
     - passes
   * - DR-19
     - The IR contingency named TopMetal1, which already covers 65% of its layer against a 70% density limit.
     - minor
     - No grid change is planned at the estimated 200 mW. Any further strapping goes on TopMetal2 over the lane array, kept to TM2.bR.
     - Sign-off IR on the virus, and the project's 1.25 times virus and sustained figures on the 2.0 layout.
     - passes: sign-off 0.543% at 217.0 mW (run S1), under 1.6%; the project's script 1.117% at 1.25 times that and 1.936% under the sustained workload (465 mW by its own estimate), under 2%; no grid change
   * - R3-1
     - Removing synthesis's buffer trees before the die is sized changes what the starting utilization counts, not the layout. Counted as recovery, it hides that the three RTL items alone (0.21 mm2 planned) leave 1.914 mm2.
     - major
     - The specification defines the starting utilization on the netlist that placement starts from, the scan stage removes the trees explicitly, and placement reports what it adds back beside the 1.0 figure. The RTL items are measured on their own.
     - The floorplan's utilization report and ``make check-floorplan`` on the 2.0 layout, and the area records.
     - done: 62.1% at the floorplan, placement adds 0.140 mm2 (``runs/layout_32.rst``)
   * - R3-2
     - The tracker's ranges assumed unit beacon phasors, but ``BEACON`` takes any Q2.14 value. With every phasor at 0x80008000 the expected phasor is 2^17, and a 100-batch full-scale calibration integration gives a pair sum of 40,265,318,400, over 2^35. Trimmed to 36 bits, the pair angle would come out as -32768 instead of 0.
     - major
     - Operand widths are derived from the whole register range (expected phasor 19 bits, pair sums 40 bits, of which full-scale cases need 39).
     - ``make tracker-range``: the tracker alone against the model over 40 updates with extreme, mixed, zero and random beacon tables, full-scale and field-limit lag-0 words, every loop gain and stalled drains. It fails on a copy with the second operand one bit narrower (fault ``tracker_operand_narrow``), which the testbench passes.
     - passes
   * - R3-3
     - The tracker section still cleared six pair sums and vectored all six after the drain. Built that way with three sums, pairs 0 to 2 are overwritten at drain indices 912, 976 and 1,520.
     - minor
     - Sum ``p`` serves pair ``p + 3``, and pairs 0 to 2 are vectored during the drain (at least 192 words of slack at full rate).
     - ``+test=tracker``.
     - passes on the 2.0 RTL and netlists (run S1)
   * - R3-4
     - The east duty was stated as an average. Ready for the first 4,000 cycles of every second batch period averages 26% and still leaves a drain with no ready cycle.
     - minor
     - The specification asks for 1,937 ready cycles in each drain window, less the tracker's update.
     - Specification (Integrations).
     - done
   * - R3-5
     - 1.0 sent the 16 power words one every other cycle, against the interface specification's "as fast as ``m_axis_tready`` allows", and every frame waits three cycles after its header. With the powers drained from the store they follow at full rate, so the frame is 15 cycles shorter.
     - minor
     - The interface specification states the pace: the first visibility within three cycles of the header, then a word in every cycle in which the one before was taken.
     - ``make frame-pacing`` on the testbench's workload, virus and random windows (one whole frame each). It fails on release 1.0's RTL, with 15 idle cycles among the power words.
     - passes
   * - R3-6
     - Specification text not updated for the power path, the three sums and the die rule, and some numbers given twice.
     - minor
     - Each section states the 2.0 design once.
     - Reading of the specification at the 2.0 freeze.
     - done in the specification of the 2.0 freeze
   * - R3-7
     - The plan's split of the 2.0 budget (lanes 0.88, rest 1.02 mm2) disagrees with the measured baseline (0.829 and 1.295), so the listed items could not reach it.
     - minor
     - Budgets by unit are taken from the measured baseline.
     - ``runs/lanes24_baseline.rst`` and the records after it.
     - done: ``runs/area_recovery.rst``
   * - R3-8
     - The interface specification said ``s_axis_tready`` falls for single cycles during the prefetch, but the prefetch holds port A for 15 cycles a slot.
     - minor
     - The interface specification states the bound: up to 15 cycles in a row once a slot.
     - ``make overrun-allowance`` measures 15 cycles at most while no hold is pending.
     - passes
   * - R4-1
     - No run compared a current with the kit's limits, and the kit states them twice in different units. The technology LEF puts a cut layer's figure under a keyword that the LEF standard reads per square micron of cut, while the process specification means milliamperes per via, 28 times more on a Via1 cut. Both give the figures at 105 C only.
     - major
     - The specification's section Electromigration tables the process specification's limits (section 2.15) once, per via for cut layers and with the narrow-wire limits of Metal1 to Metal5, and says why the 105 C figures stand. Both checks read that table.
     - ``scripts/em_limits.py`` on the specification; both checks fail when a layer's row is missing.
     - done
   * - R4-2
     - The grid's current densities were never checked. The sign-off command writes each segment's current but judges none, and its via rows do not say how many cuts they hold, so a check that guesses the cut count can be off by a factor of three.
     - major
     - ``make em-grid`` reads sign-off's currents at 1.25 times the virus power and the simulated sustained workload's, widths from the routed supply shapes, and each via connection's cuts from the solver's own network, checked against the layout's cut count. It reports the ten taps' currents.
     - ``make em-grid`` in ``make signoff`` (runs E22-1, F7; ``runs/em.rst``). It fails at a tenth of the limits and on unread or unmatched input.
     - passes: worst 32.1% (a Metal1 pin stub), 26.8% Metal5, 13.1% TopMetal1, 12.0% on the Via1 to Via4 stacks; no grid change
   * - R4-3
     - The signal and clock nets' currents were never checked. A clock trunk switches twice a cycle through single-cut vias.
     - major
     - ``make em-signal`` gives every routed net its rectified average current from its slow-corner switched capacitance and its simulated toggles, and holds it to the limit of its narrowest wire and smallest via. The kit gives no AC limit, so the DC figure applies.
     - ``make em-signal`` in ``make signoff`` (runs E22-2, F7). It fails at a tenth of the limits and on a net without activity.
     - passes: worst 48.4% on a macro clock trunk (0.54 pF); no routing change
   * - R4-4
     - Sign-off's virus power and both IR figures rest on simulations without cell delays, so the chip budgeted the block's supply without its glitch power, and the lane multipliers glitch by an amount never measured. Run with the layout's delays, the testbench's inputs also raced the clock tree: they change 1 ps after the edge at the ports and the registers see the clock 2.3 ns later, so the timed virus failed at cycle 33.
     - major
     - ``make glitch-power`` runs the routed netlist with the layout's typical-corner SDF and without delays over the same windows of both workloads, with the inputs driven 4 ns after the edge (inside every input budget), and checks that every register and SRAM read toggles equally in both. The chip's power, both IR figures and both EM checks are given with glitches (integration notes, Power with glitches).
     - Run G22 (``runs/ir_power.rst``). It fails on an unsettled window, a register that toggles otherwise, IR over 2% and a sustained load above the virus.
     - passes: glitches add 18.4% (virus, 265.9 mW) and 17.3% (sustained, 254.3 mW), 92.5% of it in the lane groups; IR 0.823% at 1.25 times the virus and 0.639% sustained; the virus stays heavier by 11.5 mW; EM 46.1% (grid) and 48.4% (signal)
   * - R4-5
     - In the sustained workload's zero-delay run, 1.6% of the pins (the tracker's pipeline, unknown until its first load in the four-state netlist) took the timer's propagated rate.
     - minor
     - A zero-delay run of the same window from a random start gives them a simulated rate. The timed simulator cannot start from a random state, so the figures with glitches keep the propagated rate there.
     - Run G22: 210.27 mW from X against 208.99 mW from a random start (99.58% of the pins simulated); the rest are the SRAMs' read pins, which take no activity in the timer.
     - known: the sustained figures err high by about 1.3 mW
   * - R4-6
     - Any EM or IR miss of the rows above would need a new layout.
     - minor
     - None failed, so the 2.1 grid and routing stand; release 2.2 rebuilds the same layout (the same DEF in run F7), on which the kit's whole DRC deck passed (run D21).
     - Runs F7 and F8.
     - done: no layout change
   * - DR-20
     - Charging only output transitions misses the charge at the clock edges: the flip-flops' clock-pin energy (about 10.7 fJ a rise on ``sg13g2_sdfrbpq_1``, half of it with no output change), the macros' access energy on their clock pins and the D-pin glitches, some 80 to 90 mW of 265.9 mW, all near the edge.
     - major
     - Every pin event that the power analysis charges is charged at its cell and time, internal energy on every pin with its when-state included, and each region's window-averaged current must match the power analysis within 2%.
     - The charge check of ``make ir-dynamic`` (run Y23). Before the macros' accesses were scaled to the timer's energy of each macro, the store banks read 6.6% over the timer, because the timer weighs the enables by independent duties (``runs/ir_dynamic.rst``).
     - passes: within 0.70% in every region, both workloads and corners
   * - DR-21
     - Ideal taps on a resistor network cannot show what decap does: the grid's time constant with the decap is shorter than the edge pulse, so the figure is the resistive drop of the instantaneous current, and solving each rail against a fixed reference halves the decap's effect.
     - major
     - Both rails in one network with each cell's capacitance between its own VDD and VSS nodes, reported with and without decap, and named the block grid's resistive peak drop. The views gain a block power model (tap currents in time, capacitance, grid resistance) for the chip's own analysis.
     - Run Y23: the with-and-without table; ``make check-views`` checks the model against the run that wrote it.
     - done
   * - DR-22
     - The proofs of the method could pass with the method wrong: from the static solution a constant current leaves every node still, and a decap 1,000 times too large would pass every check.
     - major
     - An RC step on an isolated node against ``I R (1 - exp(-t/RC))`` within 1% with C as the solver reads it; zero capacitance against the static solution of each instant; the charge check of DR-20; peaks at the SDF clock arrivals; missing inputs fail.
     - ``make ir-dynamic`` runs each; each was seen to fail on a bad input (C scaled 1.03 and 1000, a static capacitance, a region's power raised 3%, the zero-delay run, 24 corrupted inputs).
     - passes
   * - DR-23
     - More decap near the lane array has no room: its free sites hold about 1.3 nF, which carries a few tens of picocoulombs against about 1.2 nC a cycle drawn by the four groups.
     - minor
     - Decap is sized by what the free sites hold (4.28 nF in the block, 1.33 nF in the lane groups) and reported as a charge budget per region for the chip; the grid is the lever for a miss, and density changes come last.
     - ``make decap-report`` and the charge budget in the integration notes; ``make ir-dynamic-split`` for the cause; the dynamic drop before and after each grid change (runs Y23, DG1 to DG3, Y23b, Y24, Y24b, Y25, Y26).
     - open: on 2.2's grid 17.5% typical and 24.9% fast at 1.25 times the virus (Y23); three grid attempts (slots across the core and a narrow east pair, eight-cut stacks west of the store, eight-cut stacks everywhere); the release 2.3 layout read 9.6% typical (met) and 13.5% fast (missed) (Y23b); the release 2.4 layout on the same grid reads 11.8% and 13.9%, both missed, worst at two clock buffers, one in the east logic and one in lane group 2's south-west corner (Y24b; the first 2.4 layout read 10.3% and 14.8%, Y24); the typical one lies at a segment's last step, where the events of release 2.4 piled cut pulses (9.3% elsewhere in the same run); a candidate layout with the south-west strip held to 30% density reads 9.5% and 13.7% (L25-1, Y25), not adopted (``runs/layout25.rst``); the release 2.5 layout (the strip held to 30%, strong drivers spaced within a row) reads 9.2% typical (met) and 13.7% fast (missed), and 7.6% and 11.8% sustained, worst at a weak cell beside a ``buf_16`` repair buffer and at two ``inv_4`` on one shared rail (Y26, ``runs/layout26.rst``)
   * - DR-24
     - Typical-corner timing understates the peak: fast cells switch in about 0.65 times the time with about 1.1 times the charge.
     - major
     - The fast corner is run with the fast SDF on the same cycles, and the worse corner is held to the target.
     - Runs Y23 and Y23b at both corners: the fast peak drop is 1.5 to 1.6 times the typical one.
     - open with DR-23: the fast corner sets the figure (release 2.5: 13.7%, sustained 11.8%)
   * - DR-25
     - A burst of one-beat sets gives a framing error every ``clk`` cycle, but one toggle carries at most one a ``lite_clk`` cycle. Behind a backlog that stopped at 15, bursts over 30 sets lost every second error: 40 one-beat sets counted 35.
     - major
     - Ingress flips two toggles in turn and ``csr`` samples both, adding up to two to ``FRAMING_ERRORS`` at an edge.
     - ``make framing-burst``: bursts of 1 to 300 one-beat sets, mixed and alternating short, long and good sets, each count exact and complete within 4 ``clk`` cycles.
     - passes on RTL (b0d48b8); fails on 2.3's
   * - DR-26
     - The tracker read ``LOOP_GAIN`` in each of the four cycles that move the site phases, so a write or a ``lite_rst_n`` in those cycles moved some sites by the old gain and others by the new.
     - major
     - The gain is copied, clamped to 16, with the beacon table at the drain start.
     - ``make loop-gain-update``: 352 trials of one calibration integration with a write of 3 or a ``lite_rst_n`` pulse swept over the drain and the update, each giving the phases of one gain.
     - passes on RTL (b0d48b8); fails on 2.3's
   * - DR-27
     - ``rst_n`` during the March cleared ``*_BIST_EN`` in the same instant as ``*_BIST_MEN``, in the cycle after an access, which the macros forbid.
     - major
     - ``*_BIST_EN`` falls one edge after the rest of the bus, from a copy of its state flip-flop without reset. The March restarts at the release.
     - ``make bist-reset``: 16-cycle ``rst_n`` pulses at 13 points of the March, a monitor on every macro's pins beside the wrappers' assertions, ``bist_done`` 5,387 cycles after ``rst_n`` rises.
     - passes on RTL (b0d48b8); fails on 2.3's

Mutant survivors
----------------

The sign-off mutant check judges the top-level testbench, which drives only the ports. Each mutant that
survived it got a better test. Where no port-level test can see the change, the project's own RTL checks
look inside (``make gate-check``, ``make bist-rtl``), and where the testbench has no time to reach it, a
check drives the one unit alone (``make frames-count``). Each was seen to fail on a copy of the RTL with
that mutant applied. The RTL and the draw were not changed.

On the release 2.0 RTL (sign-off run S1) four mutants survive: 29 of 30 drawn over all modules and 17 of
20 in control logic are caught. They are the ingress ``dropping_next | (beat_next != 0)`` term, bit 10 of
``FRAMES``, the BIST compare enable and the tracker's clock-gate enable, all in the table below. The
sign-off configuration plants the last three as source faults (``frames_bit10_stuck``,
``bist_compare_never_enabled``, ``tracker_gate_held_open``) and checks that the project's checks catch
them. The rows for the lane group's
clock-gate test enable, the ingress ring-bound term and the tracker's ``TRACK_START`` label and March
element length come from release 1.0's draw.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Mutant
     - Why the testbench cannot see it
     - Test that catches it
   * - Test enable of lane group 1's clock gate inverted
     - The group's clock then runs in every functional cycle. The gate enable already covers every cycle
       in which a register behind it loads a value that is later read, so only power changes. The RTL has
       no scan chains, so ``scan_en`` reaches nothing else.
     - ``make gate-check``: in scan mode every gated clock must rise on every ``clk`` edge, and in idle
       functional mode none may. Fails with the mutant (5 errors).
   * - ``~core_alive`` stuck at 1 in the tracker's gate enable
     - The tracker's clock then always runs. While the tracker is idle no register behind the gate changes,
       so only power changes.
     - ``make gate-check``: the tracker's gated clock must stop while the core is alive and the tracker is
       idle. Fails with the mutant (1,000 of 1,000 edges), also on the rebuilt tracker of release 2.0
       (fault ``tracker_gate_held_open``).
   * - ``dropping_next | (beat_next != 0)`` stuck at 0 in ``s_axis_tready``'s next value (ingress, release
       2.0)
     - Equivalent. The term lets ``s_axis_tready`` ignore the ring bound in mid-set and while dropping.
       ``ahead`` rises only at the last beat of a good set and otherwise falls, and beat 0 of a set was taken
       only with ``ahead < 241``, so the bound holds in mid-set. Dropping starts at reset (``ahead`` at -15)
       or at beat 8 of a long set, whose beat 0 was taken under the bound, and no good set ends while
       dropping, so the bound holds there too.
     - None can: no input reaches a state in which the term decides.
   * - Ring-bound term of ``s_axis_tready`` stuck at 0 (ingress)
     - Unreachable: ``ahead`` rises only at the last beat of a good set, and beat 0 is taken only while
       ``ahead < 241``, so the bound already holds whenever the term is 1.
     - None can. Every bench run checks that no beat but beat 0 of a set waits more than 200 cycles, which
       fails on a copy of the RTL that stalls mid-set.
   * - Bit 10 of ``FRAMES`` stuck at 0
     - It shows only from the 1,024th frame, at least 11.8 million cycles (one batch of 11,520 cycles a
       frame), about a minute of simulation against the bench's 40 s for all runs.
     - ``make frames-count``: ``csr`` alone, with its resets and alive flags built as in the top,
       counts frames 2 to 5 cycles apart through every power of two up to one past the 2^16 wrap,
       then past 1,024 again after each reset alone and both together. ``FRAMES`` is read over AXI4-Lite
       after the frames settle and also while they arrive. On a copy of the RTL with the mutant (seed 1)
       the read after 1,024 frames returns 0, and 32 of the 69 settled reads fail. The sign-off configuration's fault
       ``frames_bit10_stuck`` plants the mutant as source (``tests/faults/frames_bit10.patch``) and expects
       "FRAMES COUNT FAIL".
   * - BIST compare enable in the March (the select of ``bist_check``'s MARCH arm stuck, so the
       compare is never enabled)
     - Synthesis folds the MARCH arm of ``bist_check`` into ``bist_check <= bist_request & op_read``
       under one select bit. The mutant holds ``bist_check`` there, so it leaves reset at 0 and never
       rises, and no wrapper compares its read data. The testbench's memory models have no faults, so
       ``bist_fail`` stays low and every run passes, in two-state and four-state simulation alike (the
       mutant's saved command and the four-state simulator both pass ``+test=bist``, with ``bist_check``
       rising 0 times against 7,245 on the clean RTL). An earlier hand copy of this mutant, which left the
       compare on after an early exit, was a different change, which is why it failed in four-state
       simulation and the sign-off mutant did not.
     - ``make bist-rtl``: its run with a stuck store cell fails with "the fault was not detected". The
       sign-off configuration's fault ``bist_compare_never_enabled`` plants the mutant as source
       (``tests/faults/bist_compare_off.patch``) and expects that message.
   * - March element length (``element <= 3'd4`` stuck at 1)
     - Fault-free models pass either way.
     - ``+test=bist`` and ``make bist-rtl`` check that ``bist_done`` rises 5,376 to 5,408 cycles after
       ``bist_mode`` (5,387 measured). The mutant takes 6,154.
   * - ``TRACK_START`` label of ``channel_j``'s case turned into ``TRACK_IDLE``
     - ``channel_j`` then takes its start value in the idle state. The tracker's clock runs in the idle state
       only at the start edge and while the core is not alive, and ``TRACK_START`` always follows, so the
       walk begins at the same pair.
     - None can: no output changes under any input.
