.. ---------------------------------------------------------------------------
.. 12_eco_final.rst : routed ECO, fill, final database and views
.. ---------------------------------------------------------------------------

==================================================
Run 12: routed ECO, fill, final database and views
==================================================

The ECO stage takes the routed database of run 11, times it on extracted
wires at the slow and fast corners, repairs slew, capacitance, setup and hold
in an incremental routing session, legalizes with every unchanged cell locked,
takes out the wires of each net whose pins changed or moved, and routes again.
The layout flow then fills the rows, writes the final database, DEF and
netlist, and streams the GDS. The runs are ``make eco-mfa_port``,
``make final-mfa_port`` and ``make views-mfa_port``, in ``build/mfa_port/eco``,
``build/mfa_port/final`` and ``build/mfa_port/views``.

1. Repairs
==========

The routed database met setup and hold, but the scan enable tree still had an
INVx1 (``rebuffer677``) driving ten inverters over 27 fF of routed wire. With
the case analysis of the test ports lifted, as sign-off times them, ten pins
were at 451 to 461 ps against 320 ps::

    rebuffer733/A    320.00  460.84  -140.84 (VIOLATED)
    rebuffer694/A    320.00  460.78  -140.78 (VIOLATED)

The placement's repair built that tree under case analysis, and the margin of
the post-tree repair did not reach it because the placement estimate of the
net was short of its routed length. The ECO resized four cells and added four
buffers for slew, and 252 hold buffers to bring every end to the 8 ps hold
margin. It routed 140 nets again, with no router marker left.

2. Results
==========

The stages gave the figures in the following table, on extracted wires,
setup at the slow corner and hold at the fast one.

===================  ========  ========  =========  ============  ==============  ======  ==========
Stage                WNS (ps)  TNS (ps)  Hold (ps)  Slew misses   Router markers  Cells   Area (um2)
===================  ========  ========  =========  ============  ==============  ======  ==========
Detailed routing     +37.5     0         +8.4       10            0               26,047  3,578.8
ECO                  +37.3     0         +10.5      0             0               26,303  3,599.7
Final, with fill     +37.2     0         +10.5      0             0               26,303  3,599.7
===================  ========  ========  =========  ============  ==============  ======  ==========

Utilization of the final database is 55% (cells, taps and macros over the
core, 10,019 um2), against 53% at placement. The SLVT share is under 2%.

3. Views
========

The views are written from the final database, each timing model in a session
with one corner loaded and from the constraints without their input drivers.
Timed that way, the slow corner meets setup by 40.6 ps and hold by 27.8 ps,
and the fast corner meets hold by 10.5 ps. The SPEF is one file, because the
kit has one set of extraction rules.

4. Not checked
==============

The ECO's slack is its own extraction, not sign-off's parasitics
(``MFA_PORT_ECO_SPEF_DIR`` reads those when set). The views were not read
back into a top-level run here.
