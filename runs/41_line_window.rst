.. ---------------------------------------------------------------------------
.. 41_line_window.rst : line input budget, top hold closed
.. ---------------------------------------------------------------------------

================================================================================
Run 41: the line inputs' window, and both levels signed off on the mended RTL
================================================================================

Run 40 left the top one hold end short: ``line_valid[5]`` into partition 5,
-7.1 ps at FF in every mode. This run finds the cause in the partition's
line budget, changes it, lays both levels out again and signs both off.
Trials A to C ran in one clone (``/var/cache/vellum-mfa/run41``), trials D
and E in another (``/var/cache/vellum-mfa/run41b``), each trial from the
first stage whose inputs changed. The RTL is that of run 40, with the
testbench of commits 0df8d72 to 22cd08c.

1. Cause
========

Trial A rebuilt commit 614af44 unchanged. The partition came out as in run
40 (flow setup +23.6 ps, hold +10.8 ps, 3,689.9 um2), and so did the top's
repair round. Read on the round's extraction, every partition's line inputs
had a window of 7 to 20 ps between setup at SS and hold at FF, and
partition 5's clock stage left it none::

    eco: partition 5 clock stage BUFx6f_ASAP7_75t_SL: line setup 1.1, hold -1.2, other hold 106.3, outputs 22.6 ps after the route
    eco: 6 cells on paths within 3 ps of setup swapped to the fastest flavour, 0 refused

The closing swaps then gave the fastest flavour to ``input1088``, the input
buffer of ``line_valid[5]``, whose setup was within 3 ps, and its hold fell
to -5.7 ps.

The window is narrow because of the partition's budget. Timed with the
views, the top delivered the line inputs up to 484 ps after the
partition's mean clock arrival at SS (``line_data[134]``: 732.2 + 400 +
29.2 ps against a mean of 401.4 + 275.6 ps) and 81 ps before it at FF
(``line_valid[5]``: 376.3 ps against 304.2 + 152.6 ps), while the
partition was laid out for 450 and -40 ps. Its line paths had 43.1 ps of
setup and 28.0 ps of hold at those budgets, which the top's 34 + 41 ps
used up.

2. Trials
=========

=====  ===============================  ========================================
Trial  Change                           Result
=====  ===============================  ========================================
A      none (commit 614af44)            as run 40: top hold -5.7 ps after the
                                        closing swaps, -1.2 ps before them
B      line budget 490 ps, minimum      partition hold repair stopped at
       -90 ps (b2b2ea6)                 -70.8 ps (RSZ-0064): ``line_valid``
                                        reaches the shortest and the longest
                                        line paths through one inverter tree,
                                        so hold buffers cost the long paths
                                        their setup. Not taken to the top
C      line budget 520 ps, minimum      top signed off in every item but
       -40 ps (6090c5c); closing swaps  ``levels``; the partition failed only
       guarded for hold (d6feeca)       its drop limit (section 3)
D      clock buffers off the row ends   partition signed off; the top's line
       beside the SRAMs (a44b1f2)       stage for port 0 set its registers
                                        48.3 ps from the mean at FF in flat
                                        timing (limit 40)
E      no partition clock stage that    see section 4
       sets the registers over 28 ps
       late (fb30086)
=====  ===============================  ========================================

In trials C and D the top's hold repair puts the setup won on the line
inputs into hold buffers up to its 15 ps margin. The closing swaps now keep
a cell whose swap would take the hold through it below both its value
before and that margin.

Trial E keeps trial D's partition. The following table gives each trial's
figures from the layout flow's own reports.

=============================  ================  ================  ================  ================
Figure (layout flow)           Trial A           Trial C           Trial D           Trial E
=============================  ================  ================  ================  ================
Partition setup / hold (ps)    +23.6 / +10.8     +13.0 / +11.0     +6.0 / +10.9      as trial D
Partition cells / area (um2)   26,884 / 3,689.9  26,675 / 3,666.7  26,778 / 3,678.6  as trial D
Top setup / hold (ps)          +0.7 / -5.7       +26.0 / +14.9     +8.2 / +11.8      +6.3 / +15.1
Top cells / area (um2)         18,340 / 2,344.9  18,974 / 2,508.1  18,776 / 2,357.3  18,775 / 2,357.1
Clock stages at partitions     6                 0                 1 (port 0)        0
Worst partition offset (SS)    +52.6 ps          +26.5 ps          +50.1 ps          +35.9 ps
=============================  ================  ================  ================  ================

3. Sign-off of trial C and the partition's drop
===============================================

Both levels of trial C were signed off with ``--record``. The top passed
every item but ``levels``, which needs a passing run of the partition on
the same GDS: setup +26.0 ps at SS, hold +14.4 ps at FF, drc on its
default draw. ``make flat-timing`` passed on trial C (func setup +27.0 ps at
SS, hold +12.5 ps at FF, port registers 24.2 ps apart at SS and 38.3 ps at
FF). The partition failed its drop limit alone::

    FAIL  ir           1 of 2 items passed, 842 s
            fail drop/VSS: 0.42714 % (at most 0.4), 2.99 mV at sram_gate_buffer3730 (108.108, 52.38)

The ten worst nodes lay in the first 1.5 um of a row that ends at bank 2's
halo, under ``clkbuf_2_0_0_core_clk`` and three SRAM gate buffers, which
the SRAM gate step puts at the tree's tap. The M5 strap over the halo drops
no via onto those rails, so their current ran 1 to 2 um along the M1 and M2
rails to the strap at x = 109.38 um (55 uA into its via stack). The
partition's flow now moves every clock buffer within two M5 pitches of a
halo's east or west side two pitches out after the tree (a44b1f2; 77 on
trial D), and sign-off's drop item alone read 0.15% on both rails of trial
D's partition.

4. Sign-off of trials D and E
=============================

Trial D's partition was signed off first, then trial E's top, in the same
clone, each with ``--record`` (the figures in ``runs/signoff.csv``)::

    signoff run signoff/mfa_port.toml -j 5 --record --out build/signoff/mfa_port
    SIGNOFF PASS mfa_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    signoff run signoff/vellum_mfa.toml -j 9 --record --out build/signoff/vellum_mfa
    SIGNOFF PASS vellum_mfa: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's sign-off of trial D, started while the partition's run was still
going, failed ``levels`` alone ("no run of its own has judged this GDS"),
and trial E's, started after it, passed. The partition was signed off at
commit a44b1f2; its inputs are the same at fb30086, which changes only the
top's repair round.

==========================  =======================  =========================
Figure (sign-off)           ``mfa_port``             ``vellum_mfa``
==========================  =======================  =========================
Setup, worst                +6.3 ps                  +5.2 ps at SS
Hold, worst                 +11.2 ps                 +14.6 ps at FF
Power, typical              16.00 mW                 134.6 mW
Static drop, VDD / VSS      0.15% / 0.15%            1.30% / 1.39%
Mutants, general / control  30 of 30 / 19 of 20      28 of 30 / 20 of 20
Cell area                   3,678.6 um2              2,357.1 um2
==========================  =======================  =========================

The partition's mutant score by its own bench alone is 96.7% / 90.0%. The
top's clock checks read a mean latency of 663.3 ps at SS and its port
registers 33.0 ps apart. ``scripts/ir_map.py`` on both outputs::

    ir_map mfa_port+vellum_mfa: PASS  summed worst drop 1.534% at full load, 1.918% at 1.25 times full load (limit 3.0%)

The project's checks (``make views-vellum_mfa``, then ``make -k
project-checks`` on the final netlists) passed scan shift (longest chain
282), four-state reset, gated flops (98.9% / 96.9%), SLVT share (1.61% /
13.65%), utilization (55.0% / 80.9%), latency and MBIST, SRAM enables,
power at three loads (82.83 mW; 9.6% no port, 31.4% two ports) and both
model checks (partition pins within +6.0 ps, top within +0.6 ps), and failed
flat timing on port skew alone::

    flat_timing vellum_mfa: FAIL  func slow setup 6.5 hold 34.4 ps; ... skew 28.5 ps (allowance 40); ...
      func fast setup 186.9 hold 12.6 ps; ... skew 44.5 ps (allowance 40); ... port skew 44.5 ps over 40 at the fast corner

On trial C, with no clock stage, flat timing had passed (24.2 and 38.3 ps).
On trial E partition 0's clock pin comes 22 ps after the median of the
eight on the round's reading (455.6 ps at SS), with no stage in front of
it, and no step of the flow brings a late pin earlier after the route. The
miss stands in ``signoff/pending``.

The pictures and drop maps in ``doc/img`` were drawn again from this
layout (``make image-mfa_port image-vellum_mfa image-routed-vellum_mfa``
and ``scripts/ir_map.py``). The deck check's further draws of the
partition's GDS passed (``make drc-seeds-mfa_port``, seeds 1 and 2, 547 s
and 553 s), and so did the top's (``make drc-seeds-vellum_mfa``, seed 1 in
2719 s on 4 cores, seed 2 in 1156 s on 12 cores). Not run on this layout: a
single ``make signoff`` from a clean clone, and a release run.

CI (``.ci/run``, with an empty HOME and CI_CORES=8) passed on clean clones
of commits 5fdf4ff and 3c9a2b4, in 15 minutes each.
