FRAMES through its wrap
=======================

The sign-off command's mutant run on the 2.0 RTL (run S1) left bit 10 of ``FRAMES`` stuck at 0 alive
(``rtl/csr.sv``, the counter's next value). That bit first rises at the 1,024th frame, and the testbench
sends at most a few dozen frames in its time, so no port-level run can see it.

``make frames-count`` runs ``csr`` alone (``tb/frames_count_tb.sv``), with the reset synchronisers and
crossing flip-flops wired as the top wires them and the core's frame toggle modelled at its input. It
counts frames through every power of two and its neighbours up to one past the 2^16 wrap, and reads
``FRAMES`` over AXI4-Lite after each, with reads in mid-stream that may never go down or run ahead of the
frames sent. It then resets ``lite_rst_n`` alone, ``rst_n`` alone and both, each for 8 ``lite_clk``
periods in mid-stream, reads 0 in the first cycle after each release, and counts through 1,023 to 1,025
again. The run takes under half a second.

On the RTL::

    count 1024: 1024 frames, FRAMES reads 1024
    count 65536: 65536 frames, FRAMES reads 0
    count 65537: 65537 frames, FRAMES reads 1
    frames sent 69531, exact reads 69 (0 failed), reads in mid-stream 34784 (0 failed), cycles 246083
    FRAMES COUNT PASS

With the mutant written as source (``tests/faults/frames_bit10.patch``)::

    after both resets, count 1024: 1024 frames, FRAMES reads 0
    frames sent 69531, exact reads 69 (32 failed), reads in mid-stream 34784 (86 failed), cycles 246083
    first error at cycle 4719: count 1024: FRAMES reads 0 (response 0), expected 1024
    FRAMES COUNT FAIL (118 errors)

Seeds 2 to 7 pass on the RTL, and seeds 2 to 5 fail on the mutant at the read after 1,024 frames. The
sign-off configuration plants the mutant as fault ``frames_bit10_stuck``, which expects ``FRAMES COUNT
FAIL``. ``signoff run --only faults`` on commit ``4c0da50``'s tree passed all five faults (run M21)::

    PASS  faults       5 of 5 items passed, 11 s

What the check does not cover: frames arrive 2 to 5 ``clk`` cycles apart, far closer than the east
stream allows, which the counter does not depend on; the bench copies the top's reset and crossing
wiring, so a change there must be made in both; and ``OVERRUNS``, ``FRAMING_ERRORS`` and
``TRACKER_UPDATES``, built the same way, are read only by the top-level testbench, up to its few counts.
