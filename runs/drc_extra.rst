The kit's whole DRC deck
========================

Both releases signed off with the kit's main DRC rules only (``[decks] extra_rules = false``), as the sign-off
command runs a release of over 10,000 cells. The extra rules run on one core each and take about an hour at
this size, so ``make drc-full`` runs them once a release, outside CI and ``make signoff``. It is the sign-off
command's own drc check (``signoff run signoff/xcorr_drc.toml --only drc``), on a configuration that names
the same files as ``signoff/xcorr.toml`` and turns the extra rules on. The kit's density rules stay out,
because the chip fills the block's area at integration and checks density there (``doc/integration.rst``).

What ran
--------

The check holds the GDS to the database (no missing wire or via, no cell that differs) and then runs the
kit's KLayout decks: 590 main rules (41 front-end, 540 back-end and 9 well rules) and 272 extra rules in six
parts. The extra rules are mostly those that a plain block never meets, on devices (bipolar, MIM, resistors,
thick-gate oxide), seal ring, pads, slots and the fill layers, and a few that it does meet: the latch-up
rules on the distance to well and substrate ties (``LU.a``, ``LU.c``, ``LU.c1``, ``LU.d``, ``LU.d1``) and the
``nSD``, ``pSD`` and well rules of the extra set. The macros are the kit's black boxes, checked at their
edges only.

=====  ==========================================  =======  =======  =========  ========  ===========
Run    Layout                                      Rules    Markers  Wall time  Threads   Verdict
=====  ==========================================  =======  =======  =========  ========  ===========
D20    2.0 release layout (L32-2, commit 2720dbe)  862      0        63 min     4         drc PASS
D21    2.1 layout (L21-1, commit 1c0a0b8)          862      0        64 min     4         drc PASS
=====  ==========================================  =======  =======  =========  ========  ===========

The longest part, the 179 rules of the first extra deck (``NW``, ``pSD``, ``CntB``, ``nSDB`` and the device
rules), took 55 minutes on one core, and it sets the run's time. The largest process held 7.2 GB. The
sign-off command notes that density was not checked and that the macros are black boxes.

Neither layout has a marker, so nothing needed a fix in the flow. Both runs shared the machine with other
work. The sign-off command's report gives ``drc_violations`` 0 and the three items ``gds/wires``, ``gds/cells``
and ``deck`` passed::

    PASS  drc          3 of 3 items passed, 3843 s
    deck: ran 862 KLayout rules
    notes: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist
           (the kit's); density was not checked
