# Mezereon-XCORR

Mezereon-XCORR is the cross-site interferometric correlator and fringe tracker of a
multistatic meteor-radar receiver chip. It correlates 16 antenna channels from four
receiving sites (complex 8-bit samples) over 16 lags for all 120 baselines, accumulates
the lag products into a double-banked visibility store, tracks each site's phase drift
against a calibration beacon, and streams phase-corrected visibilities to the imaging
engine. It is one flat block in IHP SG13G2 at 150 MHz with 24 SRAM macros and 117,007
synthesized cells, with 32 lanes carrying the channelizer's full 2.5 MS/s (60 cycles a
sample set). Release 2.5 lays release 2.4's RTL out again with the two layout faults of release
2.4's layout mended: the south-west strip, farthest from the supply taps, is held to 30% density in
global placement, the store macros are closed to global routes on Metal4 and Metal5, strong drivers
keep free sites beside them, `lite_clk`'s tree is balanced for the routed wires, and the routed
stages read their timing from extraction brought to sign-off's. Release 2.4 repaired three faults
of the 2.3 RTL (framing errors lost in bursts, a loop gain split within an update, and `BIST_EN`
dropped next to an access by `rst_n`), each with a bench of its own; release 2.3 filled the free
sites with decap cells, measured the dynamic supply drop and strengthened the grid, release 2.2
added electromigration checks and glitch power, release 2.1 changed the flow, and release 1.0 had
16 lanes and 1.25 MS/s.

![Routed layout of release 2.5](doc/xcorr_layout.png)

The picture is the routed layout of release 2.5 (3175.20 x 2116.80 um): the ring column on
the west edge, the four lane groups between it and the store, and the visibility store in the
north-east and south-east corners with the east logic between them.

Release 2.5 is signed off by the sign-off command (runs F20 and F21, SIGNOFF PASS), and every
project check of `make signoff` passes, as does `make overflow`. The dynamic supply drop meets the
specification's 10% at the typical corner again (9.2% at 1.25 times the virus, 7.6% sustained)
and misses it at the fast corner, 13.7% and 11.8% (run Y26), slightly over release 2.3's 13.5%
and 11.8%; that miss stands in `tb/pending`.
`make glitch-power` fails its settling rule on this layout: the correction's glitch share moves
1.03 points between its two windows, against 1 (run G26; 0.96 on release 2.4's layout). That
check is not on the locked pending list, which the sign-off command holds `tb/pending` to, so the
miss stands in Status below and in `runs/layout26.rst`.

## Targets and results

Every figure below comes from the layout of release 2.5, L26-2 (DEF md5 `11dd4b8c6691`, GDS md5
`e96c33c3c996`), built by commit `e2307da`. Run F20 is `make signoff` on a clean checkout of
`e2307da` with an empty build folder and an empty HOME; run F21 is `signoff run
signoff/xcorr.toml --release` in the same checkout on a commit that adds F20's record (the same
record as `runs/signoff.csv` here). Runs D26 (`make drc-full`), G26 (`make glitch-power`) and Y26
(`make ir-dynamic`), and `make overflow`, ran in the working build of the same layout (same DEF;
`runs/layout26.rst`). The electromigration limits are the kit's DC average figures at 105 C
(`doc/plan.rst`, section Electromigration).

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| Core clock, AXI4-Lite clock | 6.667 ns, 13.333 ns | 6.6665 ns and 13.333 ns in the SDC | F20 |
| Setup slack, every mode, slow corner, 5% OCV, extracted | >= 0 | +0.157 ns `func` and `bist`, +0.553 ns `shift` | F20 |
| Hold slack, every mode, fast corner | >= 0 | +0.045 ns | F20 |
| Sample set, sustained workload (`set_cycles`) | <= 60 cycles | 60 (480 sets in 28,800 cycles at 32 lanes) | F20 |
| Lane-cycles per sample set | <= 1,920 | 1,920 | F20 |
| Outline, 1.5:1 at 62% starting utilization, fixed at the 2.0 RTL freeze | 6,721,200 to 6,721,300 um2 | 3175.20 x 2116.80 um, 6,721,263.4 um2; 62.1% at the floorplan | F20, `make check-floorplan` |
| Synthesized cells (2.0 rule: under 150,000) | <= 210,000 | 117,007 synthesized, 139,420 placed (fill and decap aside) | F20 |
| Bench on RTL and netlists | every run passes | 15 of 15 on RTL, 22 of 22 gate-level | F20 |
| RTL coverage, lines and branches | >= 90% | 98.1%, 97.0% | F20 |
| Mutants caught, all and control | >= 85%, >= 70% | 29 of 30 (96.7%), 17 of 20 (85%) (survivors in `doc/design_review.rst`) | F20 |
| Project faults planted in the source | each caught | 5 of 5 | F20 |
| The three 2.3 RTL faults (framing burst, loop gain within an update, `rst_n` during BIST) | each bench fails on 2.3's RTL and passes | pass (their failure on 2.3's RTL: run F16): 10 of 10 cases, 352 trials of one gain, 0 faults with `bist_done` 5,387 cycles after `rst_n` | F20 (`make framing-burst`, `make loop-gain-update`, `make bist-reset`) |
| Static IR drop, virus, per rail, sign-off | <= 1.6% at the virus power | 0.50% `VDD` (6.02 mV), 0.46% `VSS` at 218.3 mW | F20 |
| Static IR drop at 1.25 times the virus power, simulated power | <= 2% | 0.627% `VDD`, 0.576% `VSS` at 273.6 mW | F20, `make ir-simulated` (`runs/ir_power.rst`) |
| Static IR drop, sustained workload, simulated power | <= 2% | 0.490% `VDD`, 0.459% `VSS` at 212.3 mW | F20, `make ir-simulated` |
| Static IR drop, propagated bound (every pin toggling as the timer propagates) | <= 2% sustained, <= 1.6% virus | 1.431%, 1.501% sustained; 1.462%, 1.525% virus | F20, `make ir-sustained` |
| The virus as the heaviest load, simulated power | virus >= sustained | 6.6 mW above the sustained workload's 212.3 mW | F20, `make ir-simulated` |
| Power virus switching, every register class | >= random data and workload | 11 of 11 classes | F20, `make activity-classes` (`runs/virus_pattern.rst`) |
| DRC (kit's main rules, no waiver), LVS | clean | 0 markers, LVS clean with the 131,780 decap cells | F20 |
| DRC with the kit's extra rules (862 rules) | 0 markers | 0 markers (58 minutes, on the working build's GDS of the same DEF) | D26 |
| Cells, pins and wires against the plain-fill layout of the same run (frozen check) | no change | 20 of 20 items, no change | F20, `make fill-frozen` |
| Router and antenna violations, global route overflow | 0 | 0, 0, 0 (no entry in the global route after repair, in any region) | F20, `make overflow` |
| Macro clock lead (review DR-10) | >= 0.6 ns | 0.920 to 1.559 ns, slow corner | F20, `make clocks` |
| `lite_clk` insertion against `clk` (review DR-12) | within 0.2 ns | 0.064 ns slow, 0.075 ns typical, 0.055 ns fast | F20, `make clocks` |
| Clock-pin slew, typical corner | <= 150 ps | 110 ps | F20, `make clocks` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | closest pair 16 um, 0 violations | F20, `make tm2-check` |
| Flow's slack against sign-off's, finished layout | within 30 ps | within 2 ps in every mode and corner (`runs/flow_correlation.rst`) | F20, `make timing` |
| Each routed stage's own timing against sign-off's | within 30 ps under 1 ns, port paths too | within 13 ps (the ECO's `func` setup, 13 ps optimistic); the final summary within 3 ps | F20, `make stage-timing` |
| Scan shift and capture, routed netlist | every chain, every bit | 16 chains of 695 to 838; 12 patterns, 159,132 bits | F20 (`make scan-check`, `make scan-capture`) |
| Memory BIST, routed netlist and RTL | clean passes, faults fail | `bist_done` after 5,387 cycles; both faults raise `bist_fail` | F20 (`make bist-check`, `make bist-rtl`) |
| Hand-off views against each other and the layout | all ports, places and port timing | 14 of 14 checks; model within 10.4 ps of the timer (taken with the other inputs as the model writer holds them), and at most 12.5 ps above it with quiet inputs | F20, `make check-views` |
| Electromigration of the grid, every layer and via, 1.25 times the virus and sustained | <= 100% of the kit's limit | worst 33.0% (Metal1 at (1508, 148) um), 27.0% Metal5, 12.9% TopMetal1, 7.5 to 11.3% vias; taps 34.8 to 53.3 mA `VDD`, 38.7 to 58.0 mA `VSS` | F20, `make em-grid` (`runs/em.rst`) |
| Electromigration of the signal and clock nets, virus activity | <= 100% of the kit's limit | worst 45.5% (a ring macro clock trunk) | F20, `make em-signal` |
| Power with glitches, typical corner (timed simulation) | reported | virus 265.8 mW (glitches 17.6%), sustained 254.5 mW (16.5%); the function rule passes (no output toggles otherwise, no net unknown a period longer than without delays); **the settling rule fails**: the correction's glitch share moves 1.03 points between the two windows, limit 1 | G26, `make glitch-power` |
| Static IR drop with glitches, 1.25 times the virus and sustained | <= 2% | 0.740% `VDD`, 0.694% `VSS` at 332.3 mW; 0.573%, 0.536% at 254.5 mW | G26 |
| The virus as the heaviest load, with glitches | virus >= sustained | 11.3 mW above the sustained workload | G26 |
| Electromigration at the power with glitches | <= 100% | grid 39.1% (Metal1 at 1.25 times the virus), signal 45.5%; taps 42.3 to 64.4 mA on `VDD`, 47.0 to 71.1 mA on `VSS` | G26 |
| Decap between the rails (reported) | reported | 131,780 cells, 1.536 mm2, 4.23 nF typical, 4.40 nF fast; 1.14 nF in the lane groups | Y26, `make decap-report` |
| Peak effective dynamic drop, 1.25 times the virus with glitches, with decap | <= 10% of the corner's supply | typical 9.21% (110.5 mV); **fast 13.71% (180.9 mV), missed**, at a weak cell 2.9 um from a `buf_16` repair buffer in the east logic (release 2.3: 9.57% and 13.55%); lane groups 8.4 to 8.9% and 13.0 to 13.6% | Y26, `make ir-dynamic` |
| Peak effective dynamic drop, sustained workload with glitches, with decap | <= 10% of the corner's supply | typical 7.64%; **fast 11.81% (155.9 mV), missed**, at an `inv_4` of lane group 3 in the north-west corner (release 2.3: 7.99% and 11.81%, 155.8 mV) | Y26 |
| Dynamic drop method: charge per region against the power analysis | within 2% | within 0.73% in every region, case and corner | Y26 |
| Dynamic drop method: RC step, zero capacitance, peaks at the clock arrivals, unread inputs, segment ends | each passes and fails on a bad input | all pass (RC step 0.183%, zero capacitance 0.0000 uV, peaks at the clock arrivals, 24 of 24 inputs, pulses at segment ends exact); the run without delays fails the peak check, as it must; the layer split adds up to the drop at all 18 cell rails; the half time step moves segment 0's peak 0.37% | Y26 |
| Whole sign-off from a clean checkout | SIGNOFF PASS | SIGNOFF PASS, 30 passed, 4 not applicable; every project check passed | F20 |
| Release bars | SIGNOFF PASS with `--release` | SIGNOFF PASS, 31 passed, 3 not applicable; record 20 of 20 (41 minutes, beside runs D26 and Y26) | F21 |

The sign-off command's figures are in `runs/signoff.csv` (written by its `--record` in run
F20). The project's own checks are make targets; `make signoff` runs them after
the sign-off command.

## Building and testing

The test command, which CI runs:

    make test

It runs the reference model's unit tests; the bench, coverage and mutants through the
sign-off command; the flow at full size through detailed routing and the ECO stage; the
sign-off command's early checks on the placed design and its timing, routing, placement
and constraint checks on the routed one; each layout stage's own timing against those
tables; the floorplan and scan target check; the equivalence proof of the routed netlist
against the RTL; scan shift and scan capture on the routed netlist; the four-state reset
simulation; the memory BIST on the routed netlist and on the RTL; the clock-gate check;
the tracker alone over the whole `BEACON` range; the ring's allowance for holds at an
overrun; the `FRAMES` counter through its wrap; framing errors in bursts, `LOOP_GAIN`
changed within a tracker update and `rst_n` during the memory BIST, each in a bench of its
own; the power virus's switching by register class and the east stream's pace; and the
hand-off views with their check. The RTL checks
run beside the flow, and the routed layout's sign-off checks beside the netlist checks.
It ends with `test: N passed, N failed`.

`make signoff` rebuilds everything to GDS and the hand-off views, runs the whole sign-off
with `--record`, and then the project's own checks: `make clocks` (insertion, skew, macro
clock lead, clock-pin slew in every mode and corner), `make timing` (the flow's slack in
every mode and corner beside sign-off's), `make stage-timing` (each stage's own timing
beside sign-off's), `make check-views`, `make checks` (scan shift and capture, reset,
BIST, clock gates, the tracker's range, the overrun allowance, the `FRAMES` count, the
framing bursts, the loop gain within an update, `rst_n` during BIST, equivalence, virus switching, frame pacing, static IR on simulated power and the
propagated bound, TopMetal2 spacing), `make check-floorplan`, `make em-signal` (every routed
net's average current against its narrowest wire and via) and `make em-grid` (every grid
segment and via at 1.25 times the virus power and under the sustained workload, and the
ten taps' currents), after `make fill-frozen` (the sign-off command's frozen check of the
decap-filled layout against its plain-fill start). Three runs stand outside CI and `make
signoff`, once a release: `make drc-full` runs the sign-off command's DRC with the kit's extra
rules (about 80 minutes), `make -j4 glitch-power` runs the routed netlist with the layout's
delays against zero delay in both workloads, then IR and both EM checks at the power with
glitches (about 90 minutes), and `make ir-dynamic` solves the dynamic supply drop of both
rails from SDF-timed simulation of the heaviest cycles at the typical and fast corners, with
its proofs, maps (`doc/ir/ir_dynamic_*.png`), the split of the worst cells' drop by grid
layer (`make ir-dynamic-split`), the views' block power model and the charge budget (about
two and a half hours from scratch; `make cell-capacitance` measures the cells' capacitance
between the rails with ngspice, and `make decap-report` tables the decap by region).
`make glitch-power GLITCH_FLAGS=--power-after-failure` reports the figures with glitches
after a failed function check, and still fails. After it, `make check-views` also checks the power model; CI, where it does not
run, says so. Each
flow stage keeps a checkpoint under `build/` and is redone only when the content of its
inputs changes.

The hand-off views (`make views`, in `build/xcorr/views`) are the merged GDS, the LEF
abstract with the ten TopMetal2 supply taps, Liberty and SPEF at the slow, typical and
fast corners, the netlist with and without supplies, and the SDC of each mode.
`doc/integration.rst` says how the chip uses the block.

## Tools

The project needs the installed sign-off command `signoff`, which is the project's
sign-off (`signoff run signoff/xcorr.toml`; only SIGNOFF PASS is signed off), and the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with the IHP SG13G2 kit (`$PDK_ROOT`) and the IHP
platform files of OpenROAD-flow-scripts (`$FLOW_HOME`). OpenROAD draws the layout
pictures, extracts the views' parasitics and writes the grid networks, KLayout merges the
GDS, and ngspice with the kit's models measures the cells' capacitance. Python 3 with NumPy
runs the reference model and the project's scripts; the dynamic-drop solver also needs SciPy
(Debian's `python3-scipy`, run by `/usr/bin/python3`, `IR_DYNAMIC_PYTHON`).

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, sizes in `xcorr_pkg` |
| `tb/` | self-checking top-level testbench and the benches of the project's own checks |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | bench cases written by `model/cases.py` |
| `constraints/` | SDC by mode: `func`, `shift`, `bist` |
| `flow/` | layout scripts, one per stage, and the views |
| `scripts/` | the project's own checks and reports |
| `tools/` | everything that names a tool |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification (`plan.rst`), interface, design review, integration notes, IR maps |
| `runs/` | run table and run records |

## Status

Closed for release 2.5: the global-route overflow of release 2.4's layout, with `make overflow`
passing; the dynamic supply drop at the typical corner, 9.2% at 1.25 times the virus and 7.6% sustained (run Y26; release 2.4's layout read 11.8% and 9.3% with the old end-bin rule); SIGNOFF PASS from a clean checkout and with `--release`; every
project check of `make signoff`; and the kit's whole DRC deck with no marker. The RTL,
testbench, grid, outline, macros, pins and limits are release 2.4's; placement, trees and
routing are new, from one layout run of the whole flow (no ECO or metal-change script was
written for it). The flow's changes (`runs/layout25.rst`, `runs/layout26.rst`):

- Global placement holds the strip south of the lowest ring macro, farthest from the supply
  taps, to 30% density; release 2.4's layout filled it to 56% with lane group 2's registers,
  which held its worst dynamic drop at the fast corner.
- The store macros are closed to global routes on Metal4 and Metal5, and the routing stage
  stops on any overflow after repair (release 2.4 passed four wires over macro edges on to the
  detailed router).
- Strong drivers keep four free sites on their right in every legalisation; the candidate
  layout L25-1 had its worst dynamic drop at two abutted `sg13g2_inv_4`.
- `lite_clk`'s tree is built 0.08 ns past `clk`'s mean insertion on the tree's estimates,
  because routing lengthens the large tree more (L25-1 failed `make clocks` at 0.251 ns).
- The routed stages' timing summaries bring the layout tool's extraction to sign-off's net by
  net, by size, and the final summary reads OpenROAD's extraction as sign-off does (L25-1 failed
  `make stage-timing` with its `shift` setup 40 ps optimistic); the ECO's repair takes the
  scale of the 20 to 90 fF nets and aims 0.10 ns above zero (a first layout of this flow ended
  at +0.005 ns at sign-off on a path that the repair's view read +0.146 ns).

Open, and known:

- `make glitch-power` fails its settling rule (run G26): the correction's share of glitch
  power is 24.76% in the reported window and 25.79% in the next, 1.03 points apart against the
  rule's 1. Its power without delays is the same in both windows (6.86 and 6.88 mW); the
  windows carry different data, and the glitches follow the data. The same figure was 0.96
  on release 2.4's layout and 0.18 on L25-1. The function rule passes (the most, 6,287 ps,
  against 6,667). The check is not on the locked pending list, and the sign-off command's
  lock refuses a `tb/pending` row for it ("1 pending rows are not on the locked list:
  glitch-power"), so the miss stands here and in `runs/layout26.rst` only.
- The function rule of `make glitch-power` adds up a net's unknown time over the whole window.
  On a net that is unknown in many stretches, small differences add up: L25-1's failure
  (7,127 ps on a CORDIC XOR) was 16 stretches each starting and ending 3.2 to 3.7 ns later with
  delays, and three short ones, with none ending a period late (probe P26). Release 2.3's
  failure was on the same datapath. The rule is unchanged.
- The dynamic supply drop misses its 10% target at the fast corner (run Y26, in `tb/pending`):
  13.71% (180.9 mV) at 1.25 times the virus, at `_192267_`, a weak cell of the east logic 2.9 um
  left of `rebuffer37100`, a `buf_16` repair buffer on the same row; and 11.81% (155.9 mV) under
  the sustained workload, at an `inv_4` of lane group 3 in the north-west corner with another
  `inv_4` in the row above, on the shared rail. Release 2.3's layout read 13.55% (178.8 mV) and
  11.81% (155.8 mV), release 2.4's 13.89% and 11.59%, so the virus lies 2.1 mV over release
  2.3's figure and the sustained workload 0.1 mV over it and 2.9 mV over release 2.4's. The
  strong drivers' free sites lie on their right only and within a row only.
- The routed stages' net-by-net scale is a table measured on one layout (L25-1) against one
  rules file; a changed rules file or a much changed layout needs it measured again
  (`scripts/extractor_ratio.py`). The ECO's repair still times on one scale (0.98) and its own
  selection of nets, and on L26-2 it read +0.167 ns where sign-off reads +0.157 ns.
- The ECO's hold repair added 1,004 buffers on L26-2 (6 endpoints under zero, the rest under
  the 0.05 ns margin), after its clock-slew step moved the arrivals.
- The timing model's setup on the AXI4-Lite read address is up to 12.5 ps (slow corner)
  above the block's own with quiet neighbours, because the model writer characterizes each
  input with every other input at its slowest transition. That errs on the safe side at the
  chip. `make check-views` compares the model with the timer set the same way, and fails a
  model that lies under the quiet-input figures.
- The placement stage holds 18 registers (`u_ingress.boundary_batch`, the framing toggles)
  at fixed points by the ring column through global placement. That serves this floorplan; a
  changed floorplan or port row needs those points checked again.
- The grid attempts of release 2.3 were judged before routing by a static solve with the first
  layout's currents matched by instance name, so repair buffers named anew drew nothing there.
- The grid analysis joins the decap cells' supply pins to the rails as a network of their own
  and then reads more drop than on the rails alone (on the first 2.3 layout sign-off's static
  drop rose from 0.546% to 0.615% with the decap fill). The propagated bound takes the decap
  cells out; sign-off and the simulated-power analyses keep them, because the grid
  electromigration check pairs their networks with sign-off's currents. The dynamic solve
  needs the decap cells' nodes and keeps them, so its figures may read high by a similar
  share. The cause in the grid analysis was not traced.
- The dynamic drop's current charges the events as the power analysis does: when-states by
  independent pin duties, no activity on the macros' read-data nets, and each macro's accesses
  scaled to the timer's energy. On the first 2.3 layout, charged by the states at each event,
  the virus window drew 3.6% more (macros 27% more). Capacitance counts decap cells and nine
  measured cell types only, so it is a lower bound. The kept cycles are the heaviest of 16
  candidates, not proven the heaviest of the window.
- The SDF-timed runs report hold-check violations at the SRAMs (report only; on the first
  2.3 layout 8,327 at the typical corner and 392,211 at the fast corner in the virus dumps),
  where sign-off's hold at the fast corner passes; not traced. In the glitch windows of run
  G26 the SRAM models' placeholder hold checks of 1 ns flag 2,863 (virus) and 3,702
  (sustained) events, each with at least 781 ps of margin where the SDF asks for 518 to
  649 ps.
- `make test` took 32 minutes in CI at the last landed stop (1,911 s, on release 2.4's
  layout). A rehearsal of commit `147eed4` on a clean clone with an empty HOME (`.ci/run`,
  run CI27) gave 23 passed and 0 failed in 27.7 minutes (1,661 s): the flow took 517 s, and
  most of the rest is the sign-off command's routing check on the decap-filled layout.
- Four mutants survive the sign-off command's mutant run, within its bars. One (an
  ingress term of `s_axis_tready`) is equivalent, one (bit 10 of `FRAMES`) needs 1,024
  frames, far beyond the bench's time, and two (the BIST compare enable and the tracker's
  clock-gate enable) change nothing at the ports. The sign-off configuration plants the
  last three as source faults, and `make frames-count`, `make bist-rtl` and `make
  gate-check` catch them. `doc/design_review.rst` lists each.
- The global router runs on the constraints as the routing stage loaded them, before any
  parasitics; the repair after it reads them again. Loading them from the clock port
  instead changed the route (run L21-2, not kept), so the router uses the constraints'
  budgets, but how much the route gains from the right reference was not measured.
- Reading the constraints of three modes at six scenes takes about 47 s, and the stages
  now do it five times, so the flow takes about 5 minutes longer than in release 2.0.
- Sign-off's power and `make ir-simulated` leave glitches out; `make glitch-power` measures
  them (17.6% of the virus, 16.5% of the sustained workload on this layout) but stays
  outside CI and `make signoff`, since its timed simulations take about 90 minutes (run
  G26, beside other work). It charges every
  glitch as a full transition, so its figures err high; it is at the typical corner only;
  the simulator does not apply the SDF's SRAM setup and hold checks, so the script holds
  each SRAM violation to the SDF's limit itself; and the settling rule (each unit's glitch
  share within 1 point between two windows) was chosen after the first rule, on whole
  groups, failed on the sustained workload's tracker and correction, which work in one
  window only (`runs/ir_power.rst`).
- The timed testbench drives the inputs 4 ns after the clock edge (inside every input
  budget), because the locked testbench changes them 1 ps after the edge and the clock
  reaches the registers 2.3 ns later.
- The macros' read-data pins carry no activity in the timer. In the sustained run 1.6% of
  the pins, mostly in the tracker, which the netlist leaves unknown until their first load,
  take the timer's propagated rate; a run from a random start gives them a simulated rate
  and 1.3 mW less, but the timed simulator cannot start that way, so the figures with
  glitches keep it. The propagated estimate stays as a bound (1.474% sustained, at 466 mW).
- The electromigration checks use the kit's figures at 105 C; the kit states none at the
  slow corner's 125 C and no AC or RMS limit. The grid check shares each solver
  connection's current evenly among its cuts, and takes the cut counts from the sustained
  session's network of the solver (checked against the layout's cut count), not from
  sign-off's. The signal check takes a net's whole current through its narrowest wire and
  smallest via, and leaves scan shift and BIST activity, cell-internal Metal1, contacts and
  the macros' insides unchecked. Neither runs in CI: the grid check needs sign-off's IR
  output, and the signal check the gate-level virus window (`runs/em.rst`).
- The clock tree leaves four leaf buffers (`clknet_leaf_390_clk`, `_393_`, `_427_`, `_489_`)
  with no load.
- The lane array holds 0.942 of the groups' 0.947 mm2, so lane group 3 sits in the
  north-west corner above the ring column, with about 1 ns less slack on its drain than
  group 1 but every feed and drain path over 1.3 ns on the 2.1 placement (`doc/plan.rst`,
  section Lane groups); the new placement keeps it there, and its slack was not measured
  again.
- The kit's density rules are not run on the block, which holds no metal fill; the chip fills
  it (`doc/integration.rst`).

## Release notes

### Release 2.5

Release 2.5 is release 2.4's RTL, testbench, grid, outline, macros, pins and limits on a new
layout, L26-2, built by commit `e2307da` (runs F20 and F21; later commits add records, maps and
documents). It mends the two faults of release 2.4's layout at their causes: the strip south of
the lowest ring macro is held to 30% density in global placement, so that no lane group's
registers land at the place farthest from the supply taps, and the store macros are closed to
global routes on Metal4 and Metal5, so that no route reaches a pin beside a macro through the
macro's edge, with the routing stage stopping on any overflow again. A first layout of those two
changes (L25-1, commit `e323e30`) failed `make clocks`, `make stage-timing` and the function rule
of `make glitch-power`; this flow balances `lite_clk` for the routed wires, reads the routed
stages' timing from extraction brought to sign-off's net by net (and OpenROAD's own for the final
summary), repairs the ECO on a truer scale with 0.10 ns of margin, and keeps free sites beside
strong drivers. The global route has no overflow, the typical corner meets the dynamic drop's 10% again (9.2%
and 7.6%, run Y26), and the fast corner reads 13.7% and 11.8%, still over the target and slightly
over release 2.3's figures (`tb/pending`). `make glitch-power`'s function rule passes, and its settling
rule fails by 0.03 points on the correction (Status). To rebuild it, check out the release commit
with the installed tools and kit and run `make signoff` (about 2 hours on 15 cores beside other
work), then `make drc-full`, `make -j4 glitch-power` and `make ir-dynamic` (with
`IR_DYNAMIC_PYTHON` naming a Python with SciPy).

### Release 2.4

Release 2.4 is commit `ebbec8c` (commit `a86efcc` and the sign-off record of run F16; later
commits add records, maps and documents). It repairs three faults of the 2.3 RTL: framing errors
now cross to `lite_clk` on two toggles, so a burst of one-beat sets counts in full (40 counted
35 before); the tracker takes one copy of `LOOP_GAIN` at the drain start, so a write or a lite
reset during an update no longer moves some sites by the old gain and others by the new; and
`BIST_EN` falls one edge after the rest of the BIST bus, so a `rst_n` pulse during the March no
longer switches it next to an access. Each fault has a bench of its own in `make test`
(`make framing-burst`, `make loop-gain-update`, `make bist-reset`) that fails on 2.3's RTL.
The specification, the interface specification and the integration notes close thirteen gaps
and correct the shift-mode port budgets of the two streams. The block was laid out anew by the
whole flow on 2.3's grid, outline, macros, pins and limits; the placement stage now holds the
west stream's batch counter and framing toggles at the stream's mouth, and the routing stage
leaves single wires across macro edges to the detailed router. A first layout of these
scripts (L24-4, commit `97a6b0d`, runs F14 and F15) passed sign-off but failed `make
stage-timing` and `make check-views`; the routed stages now scale the layout tool's extracted
capacitance to sign-off's extractor, the ECO reads its constraints again before its summary,
and the view check takes the timer's figures as the model writer does (`runs/release24.rst`).
The release layout (L24-5) passed sign-off and every project check on a clean checkout (F16)
and with `--release` (F17), and `make glitch-power` passes its function rule again (G24b).
The dynamic supply drop misses its target at both corners under the virus (11.8% and 13.9%,
run Y24b), and `tb/pending` holds the locked list's rows that still fail.

After the release, commit `bf42031` mended the dynamic current's rule at a segment's ends (Status),
and commit `e323e30` built a candidate layout, L25-1, that removes the global-route overflow and
lowers the dynamic drop but fails `make clocks`, `make stage-timing` and the function rule of `make
glitch-power`; commit `bc4bd61` returns the flow to the release's scripts (`runs/layout25.rst`).

To rebuild it, check out `ebbec8c` with the installed tools and kit, and run `make signoff`
(about 2 hours on 15 cores beside other work), then `make drc-full`, `make -j4 glitch-power`
and `make ir-dynamic` (with `IR_DYNAMIC_PYTHON` naming a Python with SciPy; `make ir-dynamic`
reads the outputs of `make ir-simulated`, which `make signoff` runs).

### Release 2.3

Release 2.3 is commit `bfbed5d` (the later commits add maps, records and documents). It keeps the RTL, testbench, outline, macros, pins and limits of release 2.2. The
fill stage writes the plain-fill layout and then puts the kit's decap cells into every run of
free sites that takes one (133,106 `sg13g2_decap_8` and `sg13g2_decap_4` cells, 4.3 nF between
the rails at the typical corner as ngspice measures them from the kit's netlist and models);
the flow's settings had said that decap cells break a Metal1 rule, and the kit's whole deck
found no marker (runs D23, D23b). `make fill-frozen` holds every other cell and wire to the
plain-fill layout of the same run. The new `make ir-dynamic` solves the peak effective drop of
both rails with the cells' charge in time from SDF-timed simulation, and writes a block power
model into the views; `make ir-dynamic-split` splits a cell's drop into the grid layers' shares.

The first layout of the release (commit `14e71a5`, 2.2's grid, placement and routing) missed
the 10% target at 17.5% (typical) and 24.9% (fast) at 1.25 times the virus (run Y23). The
split put most of it on rail ends and four-cut rail stacks, and three grid attempts followed
(DG1 to DG3). Commit `2d02974` builds DG3: TopMetal1 slots across the core but for the store
corridor, a narrow east edge pair with `VDD` outside, and rail stacks of eight cuts. The block
is placed and routed anew by the same flow. The dynamic drop falls to 9.6% typical and 13.5%
fast under the virus and 8.0% and 11.8% under the sustained workload (run Y23b): the typical
corner meets the target, the fast corner does not. Sign-off passed on a clean checkout with
every project check (F12) and with `--release` (F13), and `make drc-full` found no marker
(D23b). `make glitch-power` fails its function rule on this layout, on two nets by 103 and 2 ps
(G23b); its figures are given beside that failure. `make test` adds the load average to each
step's line; CI took 41 minutes at the last stop, and a rehearsal of the grid layout 32.9
minutes beside run F13.

To rebuild it, check out `bfbed5d` with the installed tools and kit, and run `make
signoff` (about 90 minutes on 15 cores beside other work), then `make drc-full`, `make -j4
glitch-power GLITCH_FLAGS=--power-after-failure` and `make ir-dynamic` (with
`IR_DYNAMIC_PYTHON` naming a Python with SciPy).

### Release 2.2

Release 2.2 is commit `30ab17b`, with the RTL, testbench, outline, macros, grid, layout and
limits of release 2.1. It adds two project checks to `make signoff`: `make em-grid` holds
every segment and via of both rails to the kit's current limits at 1.25 times the virus
power and under the sustained workload, and reports the ten taps' currents, and `make
em-signal` does the same for every routed signal and clock net at its simulated toggle rate.
The limits come from the kit's process specification, per via for the cut layers, where the
technology LEF's keyword would read them per square micron of cut. Nothing came near its
limit (worst 32.1% and 48.4%), so no layout changed and the sign-off (F7, F8) rebuilt the
2.1 layout byte for byte. After the release commit, `make glitch-power` (run G22) measured
glitch power by timed simulation of the routed netlist: 265.9 mW for the virus and 254.3 mW
for the sustained workload at the typical corner, nearly all of the 18% more in the lane
multipliers, with IR at most 0.823% and EM at most 48.4% at that power, and the virus still
the heavier load. Later commits add the glitch-power target, records and documents; their one change to a
check of `make signoff` makes `make em-signal`'s instance in the SAIF a variable, with the
same default. `make test` is unchanged: a rehearsal of `97efba0` on a clean clone with an
empty HOME passed 20 of 20 steps in 28.8 minutes (`.ci/run`, package installation included),
against 20.9 minutes for `072ccc8`; the machine was otherwise idle, and the difference was
not traced.

To rebuild it, check out `30ab17b` with the installed tools and kit, and run `make signoff`
(about 100 minutes on 15 cores); `make views` alone builds the hand-off views in
`build/xcorr/views`, which `doc/integration.rst` describes for the chip, now with the taps'
currents and the power with glitches.

### Release 2.1

Release 2.1 is commit `870c34a`, with the RTL, testbench, outline, macros, grid and limits
of release 2.0 and a new layout from the changed flow. Every layout stage from the clock
trees on now times the three modes at both corners and reads each mode's constraints again
after its own parasitics, so the port budgets count from the register that sign-off picks.
The worst path is now a port path, `m_axis_tready` into the correction unit's output slice,
at +0.081 ns (2.0's worst was +0.135 ns inside the correction unit, with its ports 0.189 ns
clear), and hold rose from +0.026 to +0.041 ns. The kit's extra DRC rules ran on this
layout and on 2.0's with no marker. Both IR figures now rest on a simulation of the routed
netlist, which reads the virus at 216.8 mW against sign-off's 216.3 mW, and the
propagated estimate (2.46 times more, nearly all in the lane multipliers) stays as a
bound. `make frames-count` catches the `FRAMES` bit 10 mutant. After the release commit
`make test` runs its steps in two lines side by side, and `make stage-timing` joined it
(20 of 20 steps in 20.9 minutes in a clean-clone rehearsal of `072ccc8` with the machine to
itself, and 26.6 minutes for `881e706` beside run F5, against 40 minutes for the steps one
after another on `b2254ae`).

To rebuild it, check out `870c34a` with the installed tools and kit, and run `make
signoff` (about 90 minutes on 15 cores); `make views` alone builds the hand-off views in
`build/xcorr/views`, which `doc/integration.rst` describes for the chip.

### Release 2.0

Release 2.0 is commit `2720dbe`, at 32 lanes: the channelizer's full 2.5 MS/s at 60 cycles a
sample set, in a die of 3175.20 x 2116.80 um (6.721 mm2), with the function, frame,
register map, ports, macros, clocks, modes, port budgets and IR limits of release 1.0. Area
came out of the logic: the channel powers are summed from the ring read stream and kept in
the store's spare words, the tracker works with one serial multiplier and three open pair
sums, the lanes multiply in one stage behind an input register of their group, and the
correction unit has four register stages instead of seven (0.54 mm2 with scan at 24 lanes
and 0.04 mm2 more in the correction unit,
`runs/area_recovery.rst`). By the 2.0 rule (the largest `LANES` within 7 mm2 and under
150,000 cells) that allowed 32 lanes, since 40 give 7.136 mm2. The floorplan keeps 1.0's
macro places, with wider store channels and corridor and no rows in the halos
(`runs/layout_32.rst`); the virus was derived again for 32 lanes (`runs/virus_pattern.rst`).
Runs F3 and F4 above are its sign-off (`runs/signoff_release.rst`). Later commits add
records and documents, and four project checks that also run in CI and in `make checks`:
`make tracker-range` (the tracker alone over the whole `BEACON` range, review R3-2), `make
frame-pacing` (the east stream's pace in the testbench's activity windows, R3-5), `make
overrun-allowance` (the holds that the ring's spare sets absorb, DR-18) and `make
frames-count` (`FRAMES` through its wrap, for the bit 10 mutant).

To rebuild it, check out `2720dbe` with the installed tools and kit, and run `make
signoff` (about 60 minutes on 15 cores); `make views` alone builds the hand-off views in
`build/xcorr/views`, which `doc/integration.rst` describes for the chip.

### Release 1.0

Release 1.0 is commit `8e224a9`, at 16 lanes (1.25 MS/s) in a die of 3197.76 x 2131.92 um.
It holds the RTL, the testbench and the project's own checks, the constraints of the
three modes, the flow from synthesis to the ECO stage and the hand-off views, and the
sign-off configuration. Run F1, a clean-checkout `make signoff` of that commit, gave
SIGNOFF PASS with setup +0.193 ns (`func`) and +0.106 ns (`shift`), hold +0.061 ns,
virus IR 0.507% at 161.4 mW and 111,789 cells, and run F2, `signoff run
signoff/xcorr.toml --release` in the same checkout, gave SIGNOFF PASS as well
(`runs/signoff_release.rst`). The locked limits have since changed for release 2.0 (a
die below 7 mm2 where 1.0 fixed its own outline, and at most 80 cycles a set where 1.0
takes 120), so a sign-off of that commit today fails its lock check and that goal; its
flow and the project's own checks rebuild as they were.

To rebuild it, check out `8e224a9` with the installed tools and kit, and run `make
signoff` (about 90 minutes on 15 cores); `make views` alone builds the hand-off views in
`build/xcorr/views`. The `doc/integration.rst` of that commit describes them for the chip.
