Electromigration of the grid and the signal nets
================================================

Until release 2.2 no run compared a current with the kit's current-density limits. Two project checks
now do, against the table of DC average limits in the specification (section Electromigration, taken from
the SG13G2 Process Specification, section 2.15). Both ran on the release 2.1 layout (L21-1) with the
inputs of run F5: sign-off's grid currents at its virus power, the views' slow-corner parasitics and the
simulated activity of ``make ir-simulated``. Neither finds a current near its limit, so the grid and the
routing of 2.1 stand and no layout changed for release 2.2.

==========  ==============================================  ============================  ======
Run         What                                            Worst ratio to the limit      Result
==========  ==============================================  ============================  ======
E22-1       ``make em-grid``, virus x1.25 and sustained     32.1% (Metal1, virus x1.25)   PASS
E22-2       ``make em-signal``, virus window                48.4% (a macro clock net)     PASS
F7          both, in ``make signoff`` of release 2.2        32.1% and 48.4%               PASS
G22         both, at the power with glitches                46.1% (Metal1) and 48.4%      PASS
==========  ==============================================  ============================  ======

F7 is the sign-off of release 2.2 on the same layout, with the same figures. The figures with glitch power
(run G22) are in the last section.

The grid
--------

Sign-off's IR check writes the current of every segment and via connection of both rails at its virus
power (216.28 mW). The network is linear, so the IR target's load, 1.25 times that power, gives 1.25 times
each current. The sustained load comes from the grid analysis of ``make ir-simulated``, which now writes
the same current files at the simulated sustained power (210.12 mW).

A segment's width is the cross-section of the rail's merged shapes, taken from the routed database, at
right angles to the segment. A via connection in the solver's files names no cut count. The solver makes
one connection of a small via array and one of each cut of a larger one, merges nodes within about 5 um
(10 um on the top metals) and then adds up parallel connections, so a row can hold one cut, a whole array
or parts of several arrays. We read each row's cut count from the solver's own network, which the grid
sessions of ``make ir-simulated`` write (``write_pg_spice``; each via resistance is the layer's resistance
per cut over the row's cuts). Every cut layer's rows add up to exactly the layout's cut count, and every
row's count lies within what the layout allows there. Assigning each cut to the nearest row instead, which
we tried first, matched the network on only 11% of the TopVia1 rows and overstated the worst TopVia2 current
per cut 2.8 times. Within one row the cuts share the current evenly, as the specification's section
assumes.

::

    load virus x1.25: 216.28 mW solved, checked at x1.25 (270.36 mW)
    layer       worst % rail     x um     y um  current mA  width/cuts  limit mA  one cut %
    Metal1         32.1 VSS   2689.08  1269.93      0.1155     0.26 um     0.360
    Metal4         12.9 VSS   2178.59    67.38      0.7248     2.81 um     5.620
    Metal5         26.8 VSS   2188.78    52.68      1.0717     2.00 um     4.000
    TopMetal1      13.1 VSS    600.09  2099.96     58.8875    30.00 um   450.000
    TopMetal2       4.9 VDD    990.16    42.68     18.9875    24.00 um   384.000
    Via1           12.0 VDD    528.84  2090.34      0.1925      4 cuts     1.600       48.1
    Via4           12.0 VDD    528.57  2090.34      0.1925      4 cuts     1.600      181.2
    TopVia1        11.2 VSS   2188.36    52.68      0.3144      2 cuts     2.800       31.1
    TopVia2         5.2 VSS    599.21  2108.67      1.0434      2 cuts    20.000       41.5

Via2 and Via3 read as Via1 (the rail stacks), and Metal2 and Metal3 carry no segment, because the solver
joins each rail stack straight through them. The last column is the ratio if every row held one cut: all
cut layers but Via4 would pass even then. Under the sustained workload every figure is 0.78 times these
(Metal1 26.2%, Metal5 20.8%).

The worst Metal1 segment is the 0.26 um pin stub of a flip-flop in the east logic between the store
macros. The solver joins each cell's pin shapes through a node of its own, so some rail current runs
through stubs. The worst segment of a rail itself is at about 29.9%. Metal4, Metal5 and TopVia1 peak over
the southernmost store macro, right under the south ``VSS`` tap at x = 2176.8 um, whose current comes down
through that macro's straps. TopMetal1 peaks on the feeder under the north-west ``VSS`` tap, and the rail
stacks under the north-west ``VDD`` tap.

Tap currents (mA):

=========================  ============  =========  ============  =========
Tap                        VDD x1.25     VDD sust.  VSS x1.25     VSS sust.
=========================  ============  =========  ============  =========
North, x = W/6             49.82         38.84      58.89         45.93
North, x = W/2             40.89         31.72      45.12         35.00
North, x = 5W/6            32.57         25.09      35.88         27.64
South, x = W/3             56.02         43.74      45.96         35.89
South, x = 2W/3            45.99         35.71      39.45         30.64
Sum                        225.30        175.10     225.30        175.10
=========================  ============  =========  ============  =========

A tap's current is the sum over the connections with one node inside the tap's pin box. Each rail's sum
equals its power over 1.2 V to within 0.01%, and the check fails beyond 1%. The largest tap current,
58.9 mA, is 15% of a tap's TopMetal2 limit (30 um at 16 mA/um).

The signal and clock nets
-------------------------

Every routed net's average current is its switched capacitance (the slow SPEF of the views plus its sink
pins in the slow Liberty) times 1.2 V times its simulated transitions a second in the virus window, 5,760
cycles inside sign-off's power window. A clock net makes two transitions a cycle. The whole net current is
taken through its narrowest wire and its smallest via, and the kit gives no AC or RMS limit, so the DC
average figure applies to the rectified average. Every net on this layout has a single-cut Via1, so every
net's limit is 0.4 mA.

::

    rank  net                         driver          fanout    C pF toggles  Iavg mA  Irms mA  ratio
       1  macro_clock_ring_4_net      sg13g2_buf_16        8  0.5381   11520   0.1937   0.9726  48.4%
       2  clknet_0__001578_           sg13g2_buf_16        7  0.4316   11520   0.1554   0.8335  38.8%
       3  macro_clock_south_2_net     sg13g2_buf_16        8  0.4183   11520   0.1506   0.8209  37.6%
       4  macro_clock_north_5_net     sg13g2_buf_16        8  0.4060   11520   0.1461   0.8064  36.5%
       5  clknet_leaf_0_clk           sg13g2_buf_16        5  0.3801   11520   0.1368   0.8430  34.2%
     143  clk                         port                 2  0.0777   11520   0.0280   0.1289   7.0%
    1131  lite_clk                    port                 1  0.0682    5760   0.0123   0.0849   3.1%
    3111  _001578_ (clock gate)       sg13g2_slgcp_1       1  0.0185   11520   0.0066   0.0433   1.7%
    2624  macro_clock_4_pad5_net      sg13g2_buf_8         4  0.0231   11520   0.0083   0.0901   2.1%
    3666  net10340 (fanout 8)         sg13g2_buf_1         8  0.0559    3120   0.0055   0.0412   1.4%
    em-signal: PASS (worst ratio 48.4% on macro_clock_ring_4_net)

The 63 worst nets are all clock trunks, whose long Metal2 to Metal4 runs carry up to 0.54 pF. The worst
data net is ``net40951`` at 11.1%. Of 139,792 routed nets, 27,547 are constant in the window (tie cells,
resets, configuration) and pass at zero current; they are listed in the check's ``constant_nets.txt``. The
RMS current takes each driver's slow-corner transition as a triangular pulse and is reported, not judged.

What would move these figures: at 1.32 V (the fast corner's supply) the worst net reads about 53%. The
clock trunks that lead the list do not glitch, and the worst data net would need about nine times its
toggles to reach its limit. Scan shift (25 MHz) and the BIST are not checked; a rough bound for shift on
the largest data net is about 5%.

Checks seen to fail
-------------------

Both checks take ``EM_LIMIT_SCALE``, which only serves to show them failing.

=====================================================  ==============================================
Input                                                   Result
=====================================================  ==============================================
``make em-grid EM_LIMIT_SCALE=0.1``                     FAIL, Metal1 at 320.9% and nine more layers
A truncated current file; a missing one                 FAIL, unreadable row; missing file
The plan without its TopMetal2 row                      FAIL, no limit for metal layer TopMetal2
The rails' network files swapped                        FAIL, rows not in the network
The layout's Metal5 straps removed                      FAIL, segments on no shape
A wrong power (250 mW)                                  FAIL, tap sum against the power
One TopVia2 resistance changed by one cut               FAIL, row outside what the layout allows
``make em-signal EM_LIMIT_SCALE=0.1``                   FAIL, 80 nets over, worst 484.2%
A DEF line it does not read (``MASK 1``)                FAIL, the keyword is not read
A SAIF without a routed net, or with it unknown          FAIL, routed net without activity
A wrong SAIF scope, or one without ``DURATION``          FAIL
=====================================================  ==============================================

What is not checked
-------------------

* The limits are the kit's 105 C figures (the specification's section says why no 125 C figure stands).
  Each check reports its worst ratio, so the headroom is plain.
* The cuts of one solver connection share its current evenly, so crowding at the edges of a large array
  is not resolved.
* The cut counts come from the sustained session's network, not from sign-off's. Every one of sign-off's
  via rows is found in it, so the two networks are the same; if they ever differ, the check fails.
* No stamp ties sign-off's current files to the layout. A stale file shows as unmatched rows.
* Cell-internal Metal1, contacts and the macros' internal wiring are not checked, and the contact layer's
  figure is not read.
* ``make em-signal`` uses the virus SAIF as it stands when it is run alone; ``make signoff`` makes it just
  before in ``make ir-simulated``.
* Three clock leaf nets (``clknet_leaf_483_clk``, ``clknet_leaf_591_clk``, ``clknet_leaf_660_clk``) have a
  driver and no load, left by the clock tree; they carry no current that matters, but they are listed.
* Neither check runs in CI: the grid check needs sign-off's IR output (about 35 minutes of power and IR
  analysis), and the signal check the gate-level virus window.

With glitch power
-----------------

Run G22 (``make glitch-power``, ``runs/ir_power.rst``) solved the grid at the power of the timed windows:
265.89 mW for the virus and 254.34 mW for the sustained workload, against 216.28 and 210.12 mW without
glitches. The same two checks then ran at that power, ``make em-grid`` with both loads added and ``make
em-signal`` on the timed virus window's toggles::

    load virus_with_glitches_x1.25: 265.89 mW solved, checked at x1.25 (332.36 mW)
    layer       worst % rail     x um     y um  current mA  width/cuts  limit mA  one cut %
    Metal1         46.1 VDD    528.50  2082.78      0.2026     0.44 um     0.440
    Metal4         15.8 VSS   2178.59    67.38      0.8855     2.81 um     5.620
    Metal5         32.7 VSS   2188.78    52.68      1.3087     2.00 um     4.000
    TopMetal1      16.2 VSS    600.09  2099.96     73.1125    30.00 um   450.000
    TopMetal2       6.0 VDD    990.16    42.68     22.9000    24.00 um   384.000
    Via1           15.5 VDD    528.84  2090.34      0.2472      4 cuts     1.600       61.8
    Via4           15.5 VDD    528.57  2090.34      0.2472      4 cuts     1.600      221.4
    TopVia1        13.7 VSS   2188.36    52.68      0.3839      2 cuts     2.800       38.0
    TopVia2         6.5 VSS    599.22  2111.36      2.5913      4 cuts    40.000       50.6

Under the sustained workload with glitches the worst is Metal1 at 36.2%. The glitch power sits in the lane
array, and the worst Metal1 segment moves to a rail beside the rail stack under the north-west ``VDD`` tap,
where the rail stacks also carry their most. The taps carry 39.8 to 73.1 mA at 1.25 times the
virus with glitches (sum 277.0 mA a rail) and 30.1 to 56.4 mA under the sustained workload with glitches.

The signal nets read as without glitches: the worst is the same macro clock net at 48.4%, because clock
nets do not glitch, and the worst data net stays ``net40951`` at 11.1%. Nothing is near its limit, so no
grid or routing change follows.

Release 2.3
-----------

On the decap-filled layout (runs F9 and F11) ``make em-grid`` passes with its worst ratio at 39.4% on a
Metal1 rail by the north-west ``VDD`` tap (32.1% in 2.2), read on sign-off's segment currents, whose grid
analysis now joins the decap cells' supply pins to the rails; every other layer reads as in 2.2. At the
power with glitches (run G23) the grid reads 65.5% (Metal1, same place) at 1.25 times the virus and 51.8%
under the sustained workload, the taps 39.9 to 68.3 mA on ``VDD``, and ``make em-signal`` 48.4% as
before.

Release 2.3 grid layout (runs F12 and G23b)
-------------------------------------------

The grid of attempt DG3 (``runs/ir_dynamic.rst``) has rail stacks of eight cuts and TopMetal1 slots across the
core. ``make em-grid`` in run F12 (1.25 times sign-off's virus power, 269.9 mW)::

    Metal1         54.8 VDD    528.25  2067.66      0.2413     0.44 um     0.440
    Metal4         13.3 VSS   1652.72  2037.86      0.7493     2.81 um     5.620
    Metal5         27.1 VSS   2188.78    52.68      1.0820     2.00 um     4.000
    TopMetal1      12.6 VSS    600.09  2099.96     56.6750    30.00 um   450.000
    TopMetal2       4.7 VDD    990.16    42.68     17.8875    24.00 um   384.000
    Via1            8.9 VDD    529.13  2090.18      0.2859      8 cuts     3.200       71.5
    TopVia1        11.3 VSS   2188.36    52.68      0.3175      2 cuts     2.800       31.4
    TopVia2         5.1 VSS    599.21  2108.67      1.0109      2 cuts    20.000       39.5
    em-grid: PASS

The Metal1 rail under the north-west ``VDD`` feeder rose from 39.4% (first 2.3 layout) to 54.8%; the stacks'
ratio fell from 11.8% to 8.9% with twice the cuts. ``make em-signal``: 46.0% on ``macro_clock_ring_4_net``.
With glitches (run G23b): grid 59.4%, signal 46.0%. Both checks pass.
