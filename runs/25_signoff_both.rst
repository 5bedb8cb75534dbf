.. ---------------------------------------------------------------------------
.. 25_signoff_both.rst : whole sign-off runs of both levels
.. ---------------------------------------------------------------------------

=========================================
Run 25: whole sign-off of both levels
=========================================

Both levels were judged by whole sign-off runs on the GDS of runs 12 and 24,
the partition first::

    signoff run signoff/mfa_port.toml -j 8 --out build/signoff/mfa_port
    signoff run signoff/vellum_mfa.toml -j 6 --record --out build/signoff/vellum_mfa

The project's own checks then ran on the final netlists and DEFs of both
levels (``make project-checks`` with ``CHECK_PORT_NETLIST`` and
``CHECK_PORT_DEF`` naming the partition's final files).

1. Partition
============

The partition's run took 29 minutes and ended in ``SIGNOFF PASS``, with the
figures of run 13: setup +37.6 ps and hold +10.4 ps over every mode and
corner, static drop 0.23%, 10.18 mW at full load (estimate, typical-only SRAM
views), port skew 22.6 ps and 26,303 cells at 54.6% utilization. The
following lines are from its report.

::

    PASS  slack        54 of 54 items passed, 527 s
    PASS  drc          3 of 3 items passed, 1335 s
            note: the deck ran on 40 of the die's 200 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1719 s
    SIGNOFF PASS mfa_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

2. Top level, first whole run
=============================

A first whole run of the top, on the layout of run 24 before its scan
repeaters, was stopped after 50 minutes in its deck check, when the second
layout was ready. It had found the port buffers and the shift-mode loads
mended and no net open, and left these failures:

=====================  ====================================================
Check                  Figure
=====================  ====================================================
electrical             328 pins over the slew limit at SS, worst the scan
                       inputs of partition 7 at 1.15 ns (limit 0.30)
slack                  setup -112.8 ps (line inputs), hold -36.7 ps at FF
                       (186 ends)
lvs                    152 shorts, left by the route
=====================  ====================================================

3. Top level, whole run
=======================

The run on the final layout of run 24 (scan repeaters, hold aimed 42 ps past
the estimate) ended as the following table gives. Every item that failed is
in ``signoff/pending`` with its figure.

The run took 85 minutes, most of it in the deck check, and ended
``SIGNOFF FAIL vellum_mfa (not signed off): 22 passed; failed: drc, lvs,
parasitics, slack, electrical, levels; open: routing``. Parasitics and levels
failed only on pending rows that nothing fails under any more (no net is
open, and the partition's own run has judged the GDS that the top takes in),
and electrical also on the rows of the port buffers and the shift-mode
loads, which are mended. Those rows are gone.

============  =======  ======================================================
Check         Result   Figure
============  =======  ======================================================
size          pass     4,955 cells in the netlist
placement     pass     26,441 cells, 2,851 um2, 81.0% with the partitions
grid, ir      pass     static drop 1.05% on VDD and 1.02% on VSS (limit 2.0%)
clocks        pass     latency 1,033 ps at SS, skew 147 ps, port skew 21 ps
bench         pass     every run; workload 0.72774 words/cycle, peak 1.0
gatesim       pass     the testbench on the final netlists of both levels
power         pass     87.7 mW at full load, typical corner (estimate)
coverage      pass     lines 99.84%, branches 97.68%
mutants       pass     27 of 30 general, 20 of 20 control
routing       open     3,186 markers, 1,419 of them end-of-line keep-outs
                       on M2 to M7 and 962 shorts
lvs           fail     192 shorts between signal nets
drc           fail     461 markers in 8 rules on 396 of 1,980 windows,
                       nearly all at x 0 to 12 um, y 31 to 34 um
slack         fail     setup -121.5 ps at SS (1,063 ends), hold -27.6 ps at
                       FF (23 ends), -21.2 ps at TT, -8.8 ps at SS
electrical    fail     277 pins over the slew limit at SS, worst 0.76 ns on
                       the scan enable tree in the strip
============  =======  ======================================================

Lock, structure, design, equiv, crossings, rtl, corners, macros,
exceptions, constrained, sdc and goals passed as well. The run was made with
``--record``, which wrote the top's figures to ``runs/signoff.csv``.

The slack item reads, at SS in functional mode::

    fail setup/func/SS: -0.12152 ns (at least 0), line_data[295] to
      g_port[2].u_port/line_data[39]; 1063 of 4954 endpoints miss
    fail hold/func/FF: -0.027594 ns (at least 0), sys_fp to
      u_sys_timing.ref_fp$_DFF_P_/D; 23 of 4954 endpoints miss

The line inputs miss by about the derates of the tree. A line input is
launched at the mean arrival of the top's registers (about 1.2 ns at SS) and
captured at a partition's register, whose clock comes 1.05 to 1.2 ns down a
tree of its own. With 5% on each side the two clocks part by about 110 ps,
which the 400 ps input budget and the partition's own input budget leave no
room for. A tree of lower latency (a trunk on the upper layers up the column)
is the fix and was not tried.

4. Project checks
=================

The project's checks on the final netlists and DEFs gave the figures in the
following table.

============  ============  ==============================================
Check         Result        Figure
============  ============  ==============================================
scan-shift    pass          16 chains in the partition, 137 at the top
                            through all eight partitions, 36,839 flops,
                            longest 274 (limit 400)
xprop-reset   pass          38 control outputs over 3,374 cycles after
                            reset, no unknown sample, on RTL and netlists
gated-flops   pass          98.9% partition, 96.9% top (limit 90%)
slvt-share    pass          1.04% partition, 5.86% top (limit 32%)
utilization   pass          54.6% partition (target 53% +- 3), 81.0% top
latency       pass          tdm_sof 10 cycles after sys_fp on all eight
                            ports of the final netlists; MBIST passes
power-loads   fail          see below
flat-timing   fail          see below
============  ============  ==============================================

The power check judges each level alone, at the typical corner, on the
first 10 us of the full-load window (``POWER_LOADS_OPTIONS='--max-window-ns
10000'``). The partition draws 9.20 mW at full load and 0.66 mW (7.2%) with
no port enabled. The top's own cells draw 8.75, 2.51 and 3.51 mW at full
load, with no port and with two ports, 28.6% and 40.1%, over the limits of
15% and 40%, because the top's tree, relays and feeds keep running. Summed
over the top and eight partitions, each partition taken as port 0 in the
same state (an estimate, since only port 0 was measured), the design draws
82.3, 7.8 and 26.0 mW, 9.4% and 31.6% of full load. The drop maps are
``build/checks/power_loads/*_ir.png``; the top's worst drop there is
3.96 mV.

Flat timing read both levels' final netlists and sign-off's SS and FF
extraction of each, the partition's once for each of its eight instances,
in OpenSTA. It printed::

    flat_timing vellum_mfa: FAIL  func setup -88.7 hold -96.9 ps; insertion
      delay 399.0 to 497.8 ps at 3328 port registers of the blocks, 380.7 to
      601.3 ps at 1688 top registers, skew 72.8 ps (allowance 40); shift
      setup 4551.6 hold 8.0 ps; capture setup 4422.4 hold -96.9 ps

5. Views of the top
===================

``make views-vellum_mfa`` wrote the top's GDS, LEF, netlist, SDC and a
Liberty view of each corner, each corner in a session of its own, from the
database of the final layout. Extraction refused the route's shorts
(RCX-0577), so the Liberty views rest on wires estimated from the placement
(worst setup -101.2 ps at slow, hold -35.2 ps at fast), and the SPEF step
stops with an error, as the target means it to while the route has shorts.

Making the views ran the repair round and the final step again, since the
repair round's script had changed in a comment after the run. The DEF came
out byte for byte as sign-off read it; the GDS was streamed anew and its
bytes differ from those that sign-off hashed, which was not traced further.

6. Not checked
==============

The deck check ran on a fifth of the top's windows, as sign-off draws them.
The project's power figures at the top rest on port 0's activity for the
other seven partitions, and on a window of 10 us. Flat timing's clock figures
are the timer's arrival property with both corners loaded, which was not
checked against a one-corner session. No layout of the top was tried with
a clock trunk of lower latency.
