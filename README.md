# Mezereon-XCORR

Mezereon-XCORR is the cross-site interferometric correlator and fringe tracker of a
multistatic meteor-radar receiver chip. It correlates 16 antenna channels from four
receiving sites (complex 8-bit samples) over 16 lags for all 120 baselines, accumulates
the lag products into a double-banked visibility store, tracks each site's phase drift
against a calibration beacon, and streams phase-corrected visibilities to the imaging
engine. It is one flat block in IHP SG13G2 at 150 MHz with 24 SRAM macros and 117,006
synthesized cells. Release 2.0 has 32 lanes and carries the channelizer's full 2.5 MS/s
(60 cycles a sample set); release 1.0 had 16 lanes and 1.25 MS/s.

![Routed layout of release 2.0](doc/xcorr_layout.png)

The picture is the routed layout of release 2.0 (3175.20 x 2116.80 um): the ring column
on the west edge, the four lane groups between it and the store, and the visibility
store in the north-east and south-east corners with the east logic between them.

Release 2.0 is signed off. Run F3, `make signoff` on a clean checkout of commit `2720dbe`,
gave SIGNOFF PASS and every project check passed, and run F4, `signoff run
signoff/xcorr.toml --release` on the same commit, gave SIGNOFF PASS.

## Targets and results

Every figure below comes from the release 2.0 layout, which commit `2720dbe` rebuilds.
Run F3 is `make signoff` on a clean checkout of that commit with an empty build folder,
and run F4 is `signoff run signoff/xcorr.toml --release` in the same checkout afterwards
(`runs/signoff_release.rst`). Run S1 was the whole sign-off of the same layout before
(`runs/layout_32.rst`).

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| Core clock, AXI4-Lite clock | 6.667 ns, 13.333 ns | 6.6665 ns and 13.333 ns in the SDC | F3 |
| Setup slack, every mode, slow corner, 5% OCV, extracted | >= 0 | +0.135 ns `func` and `bist`, +0.603 ns `shift` | F3 |
| Hold slack, every mode, fast corner | >= 0 | +0.026 ns | F3 |
| Sample set, sustained workload (`set_cycles`) | <= 80 cycles | 60 (480 sets in 28,800 cycles at 32 lanes) | F3 |
| Lane-cycles per sample set | <= 1,920 | 1,920 | F3 |
| Outline, 1.5:1 at 62% starting utilization, fixed at the 2.0 RTL freeze | <= 7 mm2 | 3175.20 x 2116.80 um, 6,721,263.4 um2; 62.1% at the floorplan | F3, `make check-floorplan` |
| Synthesized cells (2.0 rule: under 150,000) | <= 210,000 | 117,006 synthesized, 141,913 placed | F3 |
| Bench on RTL and netlists | every run passes | 15 of 15 on RTL, 22 of 22 gate-level | F3 |
| RTL coverage, lines and branches | >= 90% | 98.1%, 97.2% | F3 |
| Mutants caught, all and control | >= 85%, >= 70% | 29 of 30 (96.7%), 17 of 20 (85%) (survivors in `doc/design_review.rst`) | F3 |
| Static IR drop, virus, per rail, sign-off | <= 1.6% at the virus power | 0.543% (6.52 mV) at 217.0 mW | F3 |
| Static IR drop at 1.25 times the virus power, own script | <= 2% | 1.074% `VDD`, 1.117% `VSS` at 271.3 mW | F3, `make ir-sustained` (`runs/ir_power.rst`) |
| Static IR drop, sustained workload, own script | <= 2% | 1.876% `VDD`, 1.936% `VSS` at 465 mW (script's estimate) | F3, `make ir-sustained` (maps in `doc/ir/`) |
| Power virus switching, every register class | >= random data and workload | 11 of 11 classes | F3, `make activity-classes` (`runs/virus_pattern.rst`) |
| DRC (kit's main rules, no waiver), LVS | clean | 0 markers, LVS clean | F3 |
| Router and antenna violations, global route overflow | 0 | 0, 0, 0 | F3 |
| Macro clock lead (review DR-10) | >= 0.6 ns | 0.793 to 1.309 ns, slow corner | F3, `make clocks` |
| `lite_clk` insertion against `clk` (review DR-12) | within 0.2 ns | 0.067 ns slow, 0.062 ns fast | F3, `make clocks` |
| Clock-pin slew, typical corner | <= 150 ps | 130 ps | F3, `make clocks` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | closest pair 16 um, 0 violations | F3, `make tm2-check` |
| Flow's slack against sign-off's | within about 30 ps | within 3 ps in every mode and corner (`runs/flow_correlation.rst`) | F3, `make timing` |
| Scan shift and capture, routed netlist | every chain, every bit | 16 chains of 694 to 838; 12 patterns, 159,084 bits | F3 (`make scan-check`, `make scan-capture`) |
| Memory BIST, routed netlist and RTL | clean passes, faults fail | `bist_done` after 5,387 cycles; both faults raise `bist_fail` | F3 (`make bist-check`, `make bist-rtl`) |
| Hand-off views against each other and the layout | all ports, places and port timing | 14 checks pass | F3, `make check-views` |
| Whole sign-off from a clean checkout | SIGNOFF PASS | SIGNOFF PASS, 30 passed, 4 not applicable; every project check passed (62 minutes) | F3 |
| Release bars | SIGNOFF PASS with `--release` | SIGNOFF PASS, 31 passed, 3 not applicable (37 minutes) | F4 |

The sign-off command's figures of run F3 are in `runs/signoff.csv` (written by its
`--record`). The project's own checks are make targets; `make signoff` runs them after
the sign-off command.

## Building and testing

The test command, which CI runs:

    make test

It runs the reference model's unit tests; the bench, coverage and mutants through the
sign-off command; the flow at full size through detailed routing and the ECO stage; the
sign-off command's early checks on the placed design and its timing, routing, placement
and constraint checks on the routed one; the floorplan and scan target check; the
equivalence proof of the routed netlist against the RTL; scan shift and scan capture on
the routed netlist; the four-state reset simulation; the memory BIST on the routed
netlist and on the RTL; the clock-gate check; the tracker alone over the whole `BEACON`
range; the ring's allowance for holds at an overrun; the `FRAMES` counter through its wrap; the power virus's switching by register class and the east stream's pace; and the
hand-off views with their check. It ends with `test: N passed, N failed`.

`make signoff` rebuilds everything to GDS and the hand-off views, runs the whole sign-off
with `--record`, and then the project's own checks: `make clocks` (insertion, skew, macro
clock lead, clock-pin slew in every mode and corner), `make timing` (the flow's slack in
every mode and corner beside sign-off's), `make check-views`, `make checks` (scan shift
and capture, reset, BIST, clock gates, the tracker's range, the overrun allowance,
equivalence, virus switching, frame pacing, static IR of the sustained workload and the
virus, TopMetal2 spacing) and `make check-floorplan`. Each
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
pictures and extracts the views' parasitics, and KLayout merges the GDS. Python 3 with
NumPy runs the reference model.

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

Closed: every target in the table above, for release 2.0 at 32 lanes, with SIGNOFF PASS
from a clean checkout and with `--release`. What changed from release 1.0 and why is in
`doc/plan.rst` (section Release 2.0) and in the run records `runs/lanes24_baseline.rst`,
`runs/area_recovery.rst`, `runs/layout_32.rst` and `runs/virus_pattern.rst`; the review
of the 2.0 plan is in `doc/design_review.rst` (rows DR-13 to DR-19 and R3).

Open, and known:

- Four mutants survive the sign-off command's mutant run, within its bars. One (an
  ingress term of `s_axis_tready`) is equivalent, one (bit 10 of `FRAMES`) needs 1,024
  frames, far beyond the bench's time, and two (the BIST compare enable and the tracker's
  clock-gate enable) change nothing at the ports. The sign-off configuration plants the
  last three as source faults, and `make frames-count`, `make bist-rtl` and `make
  gate-check` catch them. `make frames-count` runs `csr` alone through the counter's
  whole wrap. `doc/design_review.rst` lists each.
- The project's IR script reads 1.936% under the sustained workload against the 2%
  limit. It estimates that workload at 465 mW, about twice what sign-off's power
  analysis gives for the virus, because it spreads register activity through the logic
  (`runs/ir_power.rst`).
- The layout's stages read the constraints before their own parasitics, so their port
  budgets count from a register 0.12 ns later than sign-off's: the ECO's report shows the
  port setup paths 0.13 ns worse and port hold about 0.07 ns better than sign-off. Sign-off
  passes the layout with +0.026 ns of hold on such a path (`runs/flow_correlation.rst`).
- Four checks were added after the release commit for what the locked testbench does not
  cover: the hold allowance of the ring (review DR-18, `make overrun-allowance`), the
  frame's pace (R3-5, `make frame-pacing`), beacon phasors far from unit length (R3-2,
  `make tracker-range`) and `FRAMES` beyond 1,023 (the mutant survivor above, `make
  frames-count`). Each fails on a bad copy of the RTL that the testbench passes.
- The lane groups are placed by the timing-driven placer, which stacks them one above
  another as the plan asks; regions that held them to bands broke placement at 24 lanes
  (`runs/layout_32.rst`).
- The kit's extra DRC rules and density were not run, as at a release of this size
  (`[decks] extra_rules = false`).
- CI took 31 minutes in a clean-clone rehearsal of `a503de9` (18 of 18 steps passed), just
  over the aim of 30; the sign-off command's routed-layout checks take 12 of them, most of it
  in extraction.

## Release notes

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
