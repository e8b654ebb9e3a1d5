Decap cells in the fill
=======================

Up to release 2.2 the rows were filled with plain fill cells only, and the flow's settings said that the
kit's decap cells break a Metal1 rule. No run had shown it. Release 2.3 tested the claim with the kit's whole
DRC deck on a trial of the 2.2 database, and found it does not hold for this layout.

The trial
---------

The fill stage now fills the rows with plain fill first and writes that layout out, then replaces the fill
by decap cells in every run of free sites (``flow/fill.tcl``, ``scripts/decap_sites.py``) and fills the gaps
left with plain fill. Each run takes the mix of ``sg13g2_decap_8`` (7 sites, 2.84 um2 of gate) and
``sg13g2_decap_4`` (4 sites, 1.42 um2) that gives it the most gate area. A site can also be refused when a
Metal1 shape of a signal net lies within a clearance of the cell, because a decap cell's own Metal1 reaches
to within 0.13 um of its sides and the kit's Metal1 spacing (M1.b) is 0.18 um.

Two arrangements were built from the release 2.2 routed database (the ECO stage rerun from the route
checkpoint). D23 is the layout that release 2.3 builds: the flow of commit ``d199f94`` writes the same DEF
(md5 ``1e00cbf73d7a``, in the working folder and in run F9), and its GDS differs from D23's only in the
date fields of its 360 structures (2,160 bytes).



======  =========  ===========  ===========  ==============  =================  ==============================
Run     Clearance  decap_8      decap_4      Sites refused   Plain fill sites   ``make drc-full``
======  =========  ===========  ===========  ==============  =================  ==============================
D23     0          108,430      24,991       0               88,009             862 rules, 0 markers (79 min)
D23-B   0.18 um    108,302      24,880       1,377           89,349             stopped, see below
======  =========  ===========  ===========  ==============  =================  ==============================

Of the 946,983 free sites, 858,974 (90.7%) hold decap cells in D23, and only the gaps of one to three sites
and the ends of longer runs keep plain fill. The router keeps signals on Metal2 to Metal5, so a signal net's
Metal1 is only the Metal1 of its Via1 landings (474,110 of them: ``Via1_YY``, ``Via1_XY`` and ``Via1_s``),
and they lie inside the cell pins. None overlaps a free site, and only 1,377 free sites lie within 0.18 um
of one. D23 is clean against all 862 rules (590 main, 272 extra)::

    PASS  drc          3 of 3 items passed, 4733 s
    deck: ran 862 KLayout rules
    drc_violations 0
    notes: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist
           (the kit's); density was not checked

The claim in the settings does not hold for this flow, whose router leaves Metal1 to the cells, so the
release keeps no clearance
(``decap_clearance 0.0`` in ``flow/settings.tcl``, whose comment now says what the trial showed), and every
free run that takes a decap cell holds one. The script still refuses a site that a signal net's Metal1
would overlap.

D23-B's ``make drc-full`` and D23's first attempt ran side by side with the dynamic-drop work and ran the
machine out of memory (the six KLayout processes of one run hold up to 25 GB). The kernel stopped several of
their processes, so both runs were stopped and D23 was run again alone. D23-B's deck never completed; it is
not needed, because D23's arrangement holds every site that D23-B's does.

The same layout as 2.2
----------------------

The layout with plain fill that the fill stage writes first is byte for byte the release 2.2 layout (DEF md5
``4a9f15c6938b``, as in runs F5 and F7). ``make fill-frozen`` runs the sign-off command's frozen check on a
configuration of its own (``signoff/xcorr_fill.toml``), from that layout to the decap-filled one, and keeps
ports, netlist, clock tree, placement, pins, pin order, outline and every wire and via from Metal1 to
TopMetal2. The first run listed the fill and decap cells as exceptions and failed on them, because the
check leaves fill-class cells out of its cell lists and so found no change that the names matched::

    FAIL  frozen       20 of 21 items passed, 304 s
          fail listed: 2 frozen.except names that match no change: FILLER_*, DECAP_*

With the list taken out it passed on D23-B (``PASS frozen 20 of 20 items passed, 297 s``: every cell, pin
and wire unchanged), on the release layout built in the working folder (223 s) and in run F9, ``make
signoff`` of the release layout from a clean checkout (241 s).

Sign-off checks with decap
--------------------------

Before the release run, the sign-off command's layout checks ran on D23-B (``--only lvs, power, ir,
parasitics, slack, electrical, clocks, routing, grid, macros``, run P23): all ten passed, LVS with the
133,182 decap instances included, setup +0.081 ns and hold +0.041 ns as in 2.2, and 216.38 mW of which
0.096 mW is the decap cells' leakage. The flow's own extraction reads the decap cells' Metal1 and moves its
worst setup slack by 1 ps (0.066 to 0.067 ns); sign-off's extraction does not.

What was not checked
--------------------

Density was left out, as in every release: the chip fills the block's area. The macros are black boxes in
the deck.

Release 2.3 grid layout
-----------------------

The grid change after run Y23 (``runs/ir_dynamic.rst``) placed and routed the block anew, so the free sites
moved. The fill stage put 108,112 ``sg13g2_decap_8`` and 24,994 ``sg13g2_decap_4`` cells into them (133,106,
1.554 mm2, 4.28 nF typical, 4.45 nF fast; ``make decap-report`` in run Y23b). Run D23b is ``make drc-full``
on that layout (DEF md5 ``493055767539``, GDS md5 ``ef4daa4e2158``): 862 rules, 0 markers, 81 minutes.
``make fill-frozen`` in run F12 found no change against the plain-fill layout of the same run (20 of 20
items).

===================  ============  ============  ===========  ============
Region               decap_8       decap_4       Area (mm2)   Typical (nF)
===================  ============  ============  ===========  ============
Ring column          12,658        2,538         0.179        0.495
Lane group 0         6,924         3,028         0.110        0.300
Lane group 1         8,571         3,149         0.132        0.360
Lane group 2         7,534         2,970         0.117        0.320
Lane group 3         8,248         3,019         0.127        0.347
Store banks          38,730        2,637         0.511        1.421
East logic           14,851        3,968         0.217        0.598
Tracker and control  10,596        3,685         0.161        0.442
Block                108,112       24,994        1.555        4.283
===================  ============  ============  ===========  ============
