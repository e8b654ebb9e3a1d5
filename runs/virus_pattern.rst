Power-virus pattern by register class
=====================================

The power virus should switch at least as many register bits as any realistic input, in every part of
the data path. We count switching with the Hamming-distance model of "CPA on Hardware Implementation of
COLM Authenticated Cipher and Protection Using DOM" (section 2.1): a register costs the number of bits
that differ between its value in one cycle and the next. The old virus complemented every sample on
every set. ``make activity-classes`` now compares the testbench's register activity class by class.

The old pattern
---------------

Complementing every sample flips every bit of the ring words and the delay lines, twice what random data
does. A lane product of two complemented samples hardly moves, though, since ``(~a)(~b) = ab + a + b + 1``.
The visibilities were also nearly equal from one lag and one baseline to the next, so the registers behind
the lanes barely switched. Run on the old case, the comparison reads (bits per clock cycle)::

    class                     bits     virus    random  workload  result
    lane partial products      832    333.54    415.18    414.30  FAIL below random, workload
    lane products              544    180.36    271.21    271.14  FAIL below random, workload
    lane outputs               800      0.75      4.17      4.17  FAIL below random, workload
    store read and drain      1280      0.81     10.58     10.79  FAIL below random, workload
    tracker                   2114      9.22      9.51      7.82  FAIL below random

Eight of the twelve classes fell below random full-range data.

Derivation
----------

The register classes are defined by RTL name in ``scripts/activity_classes.py``. The model's
``register_switching`` follows the ten of them from the ring to the store, cycle by cycle in the order of
the 16-lane schedule. For a pattern that repeats every batch it gives the testbench's counts to the second
decimal. For random data it drains the sums of the batch in process rather than those of the batch
before, and its store-read figure then differs by about 2%.

Lane products set the limit. A product reverses from one set to the next only when one of its two
samples reverses and the other keeps its value. At lag 0 no choice of reversing channels gives that to
more than 64 of the 120 pairs, hardly more than the half that random data gets. Complementing samples
raises the input classes only by freezing the products, so we keep the inputs near random and win
elsewhere. Each channel of the new virus is the sum of three parts, and the pattern repeats every 32 sets,
so every batch sees the same data.

* A rounded tone of amplitude 91, each channel at its own frequency (a whole number of turns per 16 sets).
  Every lane product turns at the difference of two frequencies and never stands still. Its sum over a
  slot circles through zero instead of drifting, so the 25-bit accumulators change sign often and flip
  their upper bits.
* A copy of one 32-set sequence ``u``, with ``u(t + 16) = -u(t)`` and parts within +-24, turned by a
  quarter turn per channel. Rounding commutes with a quarter turn, so a rounded tone of frequency ``k``
  has all its harmonics at frequencies equal to ``k`` modulo 4. Two tones of different classes are then
  exactly orthogonal at every lag, and the tones alone would leave the visibilities of 96 of the 120
  pairs at zero. ``u`` lies on the odd frequencies of the 32-set period, which no tone uses, so a
  visibility becomes ``3 i^(t_i - t_j) R_u(L)``, where ``t`` is a channel's turn and ``R_u`` the
  autocorrelation of ``u``, apart from the noise and the pairs whose tones share a class. Neighbouring
  visibilities then tend to have opposite signs and small magnitudes in the orders in which the
  registers load them: lag after lag in the collector and the write data, baseline after baseline in a
  lane's output register, every eighth and fourth word in the drain.
* Seeded noise within +-6, with the same half-period sign change. Without it every lag-0 visibility has
  the magnitude ``R_u(0)``. Two trials without noise left the tracker 4% and 5% below random data.

The frequencies, tone phases, ``u`` and the turns come from a hill climb on the model
(``python3 model/cases.py --search-virus``, 2,500 steps, about three minutes). Its score is the smallest
ratio over the ten classes of the virus to the larger of random data and the workload, plus 2% of the mean
ratio. Seeds 1, 2 and 3 reached smallest ratios of 1.015, 1.024 and 1.023 in the model, and all three
passed every class in the testbench. The case uses seed 2. ``python3 model/cases.py`` writes the cases,
including ``tests/cases/random``, which has random full-range samples and the virus's strobes, beacon and
size.

Results
-------

Each input runs in the testbench with the activity dump for one batch time, 11,520 cycles. Every window
holds the drain of a calibration integration and the tracker update after it: batch 3 of the virus and
random cases (cycles 35,600 to 47,120) and batch 6 of the workload (cycles 70,160 to 81,680). The old
virus ran in the same window as the new one.

=======================  ====  =========  =========  ======  ========
Class                    Bits  Old virus  New virus  Random  Workload
=======================  ====  =========  =========  ======  ========
ring read words           512     293.33     153.75  149.09    148.61
crossbar                  192     137.33      71.71   69.53     69.28
delay lines               960     550.00     287.62  279.92    277.69
lane partial products     832     333.54     425.03  415.18    414.30
lane products             544     180.36     277.59  271.21    271.14
lane accumulators         800     283.19     315.90  255.11    255.23
lane outputs              800       0.75       4.56    4.17      4.17
collector                  50       2.72       4.96    4.15      4.19
store read-modify-write   214      12.05      21.63   17.77     17.96
store read and drain     1280       0.81      11.21   10.58     10.79
correction               1092      67.11      85.72   68.68     49.58
tracker                  2114       9.22       9.76    9.51      7.82
=======================  ====  =========  =========  ======  ========

The new virus leads in every class, and the target ends with ``ACTIVITY CLASSES PASS``. The margins
over the larger reference are 2.4% to 3.1% for the inputs and the lane products, 24% for the
accumulators, 4% to 20% behind the lanes, 25% in the correction and 2.6% in the tracker. The testbench's
virus run passes against the regenerated expected words (``signoff run --only lock,design,bench``, bench
15 of 15).

We also ran batch 4 of the workload, whose read-modify-writes read the store. The virus leads there as
well (21.63 against 17.56 in the read-modify-write and 11.21 against 5.31 in the store reads). That
window holds no drain and no tracker update, so the script reports it as an error.

What was not checked
--------------------

* Summed over the twelve classes the old pattern switched more bits than the new one (1,870 against
  1,669 a cycle), nearly all of them in the ring words and the delay lines. No power or IR run has been
  made with the new virus, so which pattern draws more current on the netlist is open. The sign-off IR
  figures in the README come from the old pattern.
* Only the data registers of these classes are compared. Ingress, the power accumulators, the
  sequencer, the control state, the clock trees, the macros' own power and the combinational logic are
  not.
* The lane products and the inputs lead random data by about 2% to 3%, and the model gives no
  assignment that leads them by much more.
* The virus never reads in its read-modify-writes, because its integrations are one batch long.
* The static IR run takes its virus activity from cycles 40,000 to 43,000, which lie after the drain and
  the tracker update of batch 3, so it sees neither.

Release 2.0 at 32 lanes
-----------------------

Release 2.0 runs 32 lanes in four groups, so a batch takes 60 slots and 5,760 cycles instead of 11,520. Three
changes to the RTL moved the register classes. The lane product is now a single register stage, so the class
of partial products is gone. The tracker was rewritten, and its class now holds 1,363 bits. The channel powers
left ingress, and the collector's walk of each slot s < 16 now ends with the power of channel s, which the
store writes as word 1920 + s. The collector, the write data and the drain therefore carry 16 power words a
batch, and the drain reads 1,936 words.

``register_switching`` follows these changes. It schedules 32 lanes, forms the product in one step and adds
the power words to the collector's walk and to the drain. Its lane count must equal ``LANES`` in
``rtl/xcorr_pkg.sv``, and ``model/cases.py`` stops when the two differ. On the 1.0 virus it gives the
testbench's counts to the second decimal in all nine classes that it follows. For random data the store
reads differ by up to 2.4%, for the reason given above.

The 1.0 virus fails at 32 lanes, because its lane outputs switch 7.06 bits a cycle against 8.38 for random
data. A group now takes every fourth job instead of every second, so a lane's output register steps through
every other baseline, and the order that the 16-lane search had tuned is gone. This run also shows that the
check still fails on a weaker virus.

We ran the search again at 32 lanes with the same score and 2,500 steps, which take about two minutes
(131 s). Seeds 1, 2 and 3 reached smallest ratios of 1.024, 1.024 and 1.023 in the model, all limited by the
lane products, and all three pass every class in the testbench. We kept seed 2, since its collector and store
classes are ahead by 11% to 21% where the other two are ahead by 5% to 10%. ``python3 model/cases.py`` then
changed only ``tests/cases/virus``.

Batch n starts at cycle 1,056 + 5,760 n in the virus, random and workload runs, which we read from the
sequencer in the testbench. Each window is one batch time. It opens 16 cycles before batch 3 in the virus and
random runs (cycles 18,320 to 24,080) and before batch 6 in the workload (cycles 35,600 to 41,360). In the
virus window the drain of batch 2 starts at cycle 18,382 and the tracker update ends at 20,294. The workload's
calibration drain starts at 35,663 and its update ends at 37,575. The sign-off power window is the virus
window, 122,139 ns to 160,541 ns at 6.667 ns.

=======================  ====  =========  =========  ======  ========
Class                    Bits  1.0 virus  2.0 virus  Random  Workload
=======================  ====  =========  =========  ======  ========
ring read words           512     153.75     153.08  149.09    148.61
crossbar                  384     143.40     143.24  139.01    138.52
delay lines              1920     575.23     587.81  559.29    555.30
lane products            1088     555.16     555.17  542.39    542.30
lane accumulators        1600     631.97     624.47  510.22    510.41
lane outputs             1600       7.06       9.14    8.38      8.33
collector                  50      10.00      10.06    8.38      8.45
store read-modify-write   214      43.58      43.86   35.87     36.18
store read and drain     1280      22.52      24.05   21.24     21.76
correction               1092     171.34     170.68  137.35     99.16
tracker                  1363      15.30      15.41   15.22     13.21
=======================  ====  =========  =========  ======  ========

The 2.0 virus leads in every class, and ``make activity-classes`` ends with ``ACTIVITY CLASSES PASS``. Its
margins over the larger reference are 2.4% to 5.1% in the inputs, the delay lines and the lane products, 9% to
24% behind the products and in the correction, and 1.2% in the tracker. The testbench passes 15 of 15 with
the regenerated cases.

Not checked at 32 lanes:

* The tracker and the correction are outside the model, so the search cannot aim at them. The tracker leads
  random data by only 0.19 bits a cycle, and with seed 3 by 0.02.
* No power or IR run has been made at 32 lanes, so the sign-off power window has been checked only for the
  drain and the tracker update that it holds.
* The collector's squarer and power sums and the crossbar's power pick are in no class.
