.. ---------------------------------------------------------------------------
.. 42_chain_corners.rst : top delay chains of SLVT stages, one make signoff
.. ---------------------------------------------------------------------------

================================================================================
Run 42: the top's delay chains at both corners, and one make signoff
================================================================================

Run 41 signed both levels off by hand, and its flat timing failed: the
partitions' port registers stood 44.5 ps after the top's mean arrival at FF
(28.5 ps at SS), against the specification's 40 ps. This run finds the
cause, changes the top's delay chains, and signs the design off with one
``make signoff`` from a clean checkout. The RTL is that of run 41.

1. Cause
========

A scratch copy of ``scripts/flat_timing.tcl``, which also printed each
partition's port registers and the trunk's clock pins, was run in func mode
on run 41's sign-off netlists and parasitics (clone
``/var/cache/vellum-mfa/run41b``; the copy is not committed). Its figures
are the flat check's, with the 5% derates; the following table gives each
partition's port registers, mean from the top's mean arrival (710.3 ps at
SS, 403.8 ps at FF).

=========  ==========  ==========  ==========
Partition  SS (ps)     FF (ps)     FF less SS
=========  ==========  ==========  ==========
0          +17.3       +35.8       +18.5
1          +8.9        +34.2       +25.3
2          -16.7       +12.9       +29.6
3          -7.8        +23.8       +31.6
4          -4.8        +28.9       +33.7
5          -7.6        +23.1       +30.7
6          -5.7        +20.9       +26.6
7          -13.6       +14.7       +28.3
=========  ==========  ==========  ==========

Every partition stands about 28 ps later against the top's registers at FF
than at SS. Partition 0 being the latest adds the rest: its make-up stage
costs 58.4 ps at SS and 34.2 ps at FF, too coarse a step to take out.
Between SS and FF a partition's clock, pin to registers, keeps about 0.59
of its delay, and the top's chains and leaf trees about 0.54. The
partition's tree carries more wire, whose delay is the same at both
corners; the chains are RVT gates (``BUFx2_ASAP7_75t_R``), which keep 0.56
of their SS delay at FF in the libraries' tables at their least load. The
tree stage tunes the chains to the partitions at SS only, so the top's
registers come early at FF. SLVT ``BUFx2`` stages keep 0.62.

The partitions' lateness at FF also helps the line inputs, which count
from the top's mean arrival: a partition pin moved earlier loses line setup
at SS. A later top at FF instead gives the line inputs hold at FF, where the
hold repair then needs fewer buffers in front of them.

2. Change and trial
===================

Commit 7c35d53 makes the chain cell ``BUFx2_ASAP7_75t_SL``, starts the
chains at 14 stages and sets the stage delay to 17 ps; the tree and
global-route steps tune the chains as before. Commit 11b9a95 runs the
partition's sign-off beside the top's layout in ``make signoff`` and the
project's checks four at a time, and commit 2ddea6c made the README's
status say that the design was not signed off.

The trial laid the top out again in the run 41 clone, on run 41's partition
(``make final-vellum_mfa``, 8 minutes), ran ``signoff run --only timing``
into a folder of its own, and ran the scratch flat timing on it:

=============================  ==================  ==================
Figure                         Run 41 (RVT chain)  Trial (SLVT chain)
=============================  ==================  ==================
Layout flow, top setup / hold  +6.3 / +15.1 ps     +30.8 / +14.8 ps
Top cells                      18,775              18,435
Top's mean arrival, SS / FF    710.3 / 403.8 ps    704.3 / 413.1 ps
Port skew, SS / FF             28.5 / 44.5 ps      28.0 / 34.1 ps
Flat func setup SS / hold FF   +6.5 / +12.6 ps     +30.4 / +12.6 ps
Line setup after first route   5.5 to 33.3 ps      33.7 to 46.1 ps
=============================  ==================  ==================

With the SLVT chain each partition stands 11 to 18 ps later at FF than at
SS (partition 1 latest, +25.4 ps at FF), and the repair round's line
windows widened: no partition takes a clock stage. The tree stage put 230
stages in front of clock gates and registers (164 on run 41), and the
chains came out at 3 to 9 stages a tap.

3. Sign-off
===========

A clean clone of commit 7c35d53 (``/var/cache/vellum-mfa/run42``, ``build``
a link to a folder beside it) ran::

    make signoff SIGNOFF_CORES=12 SIGNOFF_PORT_CORES=6 CHECK_JOBS=4 SIGNOFF_FLAGS=--record

from 21:40 to 22:35 (UTC), 55 minutes. It built the partition to its views, signed it
off while the top was laid out, signed the top off, wrote the top's views,
and ran every project check on the final netlists. The partition's netlist,
view and GDS have the same SHA-256 as run 41's, and the top's netlist, GDS
and DEF the same as the trial's. Both runs wrote their figures to
``runs/signoff.csv``::

    SIGNOFF PASS mfa_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vellum_mfa: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  =======================  =========================
Figure (sign-off)           ``mfa_port``             ``vellum_mfa``
==========================  =======================  =========================
Setup, worst                +6.3 ps                  +32.6 ps at SS
Hold, worst                 +11.2 ps                 +14.5 ps at FF
Power, typical              16.00 mW                 134.6 mW
Static drop, VDD / VSS      0.15% / 0.15%            1.30% / 1.39%
Mutants, general / control  30 of 30 / 19 of 20      28 of 30 / 20 of 20
Cell area                   3,678.6 um2              2,351.4 um2
==========================  =======================  =========================

The top's worst setup end is ``line_valid[1]`` into partition 1, and its
worst hold end ``line_data[209]`` into partition 1 at FF. The top's clock
checks read a mean latency of 657.6 ps at SS, port registers 24.4 ps apart
and a clock slew of 30.0 ps. The project's checks::

    flat_timing vellum_mfa: PASS  func slow setup 30.4 hold 32.8 ps; ... skew 28.0 ps (allowance 40); ...
      func fast setup 196.7 hold 12.6 ps; ... skew 34.1 ps (allowance 40); ...
    slvt_share vellum_mfa: PASS  13.24% SLVT of 18435 cells (RVT 10751, LVT 5244, SLVT 2440; limit 32%)
    utilization vellum_mfa: PASS  80.9% of a 190935 um2 core
    power_loads vellum_mfa+8xmfa_port: PASS  whole macro, standard cells: full 82.84 mW, no port 8.02 mW (9.7%, limit 15%), two ports 26.05 mW (31.4%, limit 40%)

Scan shift (longest chain 282), four-state reset, gated flops (98.9% /
96.9%), the partition's SLVT share and utilization (1.61%, 55.0%), latency
and MBIST, SRAM enables and both model checks (partition pins within
+5.7 ps, top within +0.5 ps) passed. ``scripts/ir_map.py`` on both sign-off
outputs::

    ir_map mfa_port+vellum_mfa: PASS  summed worst drop 1.535% at full load, 1.918% at 1.25 times full load (limit 3.0%)

4. After the sign-off
=====================

The routed picture and the top's drop maps in ``doc/img`` were drawn again
from this layout (``make image-vellum_mfa image-routed-vellum_mfa`` and
``scripts/ir_map.py``); the partition's drop maps and the top's placed picture
came out byte for byte as committed. The deck check's
further draws of the top's GDS passed (``make drc-seeds-vellum_mfa
DRC_CORES=6``, seeds 1 and 2 side by side, 2218 s and 2249 s). The
partition's GDS is byte for byte run 41's, on which seeds 1 and 2 passed.

CI (``.ci/run``, with an empty HOME and CI_CORES=4, beside the deck check's
draws) passed on a clean clone of commit 7c35d53 in 25 minutes. The commits
after it change only documents and records.

The flat_timing row left ``signoff/pending``; the top_views row stays, with
this layout's figures. No release run was made.
