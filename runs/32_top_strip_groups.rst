.. ---------------------------------------------------------------------------
.. 32_top_strip_groups.rst : strip cells in their groups, sign-off (runs 32-34)
.. ---------------------------------------------------------------------------

=====================================================================
Runs 32 to 34: the strip's cells in their groups, whole sign-off
=====================================================================

Run 31 found that legalization keeps every cell of no group out of the
groups' boxes, the strip's too. The top was rebuilt from its synthesized
netlist with every scripted cell placed into the group of the box it is
meant to stand in (``make final-vellum_mfa``, placement and the tree stage
on four threads, routing and after on eight). Each layout was built in a
second checkout of the same scripts and copied into ``build/``; the last
one was built there once before commit 8224ed8 edited two comments, and
once from that commit, and gave the same GDS bytes both times (SHA-256
9a21c7d6...). Three sign-off runs followed, each with
``signoff run signoff/vellum_mfa.toml --record`` into
``build/signoff/vellum_mfa``:

* Run 32 (commit 49018ff, ``-j 8``) was stopped after 14 minutes, once its
  structure check had shown the scan outputs' nets (commit 0893c18).
* Run 33 (commit 0893c18, ``-j 10``) was stopped after 16 minutes with only
  the deck check unfinished, once its line-input misses had been traced to
  the clock latency (commit 8224ed8).
* Run 34 (commit 8224ed8, ``-j 10``) ran whole.

The partition is the signed-off layout of runs 25 and 30, unchanged.

1. Layouts
==========

The following table gives the stage figures of the layout flow at SS
(hold over all corners).

==========================  ================  ================  ================
Figure                      Run 31, layout 9  Run 33            Run 34
==========================  ================  ================  ================
Strip clock lead            2 stages          2 stages          none
Cells placed                16,758            16,571            16,571
Placement WNS               -1,110 ps         -1,113 ps         -1,113 ps
Setup WNS after the tree    -319.7 ps         -206.1 ps         -229.3 ps
Hold WNS after the tree     -418.3 ps         -28.6 ps          -28.5 ps
Setup WNS, global route     -248.3 ps         -118.5 ps         -120.2 ps
Router markers, route       0                 0                 0
Setup WNS, routed           -131.5 ps         -78.6 ps          -81.4 ps
Hold WNS, routed            -339.9 ps         -29.8 ps          -27.9 ps
Setup WNS after the round   -85.5 ps          -30.2 ps          -3.8 ps
Hold WNS after the round    -11.3 ps          +0.5 ps           +14.9 ps
Router markers, final       0                 0                 0
Cells, final                19,638            18,529            18,270
Top registers, SS           849 to 1,337 ps   729 to 839 ps     604 to 724 ps
Partitions from the mean    +29.1 ps worst    -14.9 to +34.3    -3.1 to +19.1
==========================  ================  ================  ================

Run 33's layout differs from run 32's only in the repair round's setup
margin (30 ps, where run 32 had 0) and in the scan outputs' net names. Two
further variants of the round were tried on the same route and dropped:
repairing slew and load in the round added 2,916 buffers, and a hold margin
of 30 ps added 2,335 hold buffers; with either, the incremental global route
overflowed (GRT-0232).

2. Sign-off runs 32 and 33
==========================

Both stopped runs passed every check that ended but slack, electrical and
lvs, and, in run 32, structure; routing and clocks failed only on their
pending rows, which no longer failed (every route and clock item passed,
port skew among them). In run 32 the structure check read the nine scan
outputs of the top's own chains as nets with two drivers: a net named like
each port, left with a driver and no load when the chains took the port
over, kept the port's name, and the netlist wrote the port's real net as an
assignment to it. Run 33 passed structure, and failed slack as follows.

==========================  ==================================================
Item                        Run 33
==========================  ==================================================
Setup, func, SS             -88.0 ps, 114 ends: 101 line inputs of
                            partitions 2 and 4 to 7 (up to 22 ps short, with a
                            single port buffer each) and 13 paths between the
                            strip and the relays of ports 6 and 7 in channel 3
Hold, FF                    -10.6 ps, 4 ends: ``line_valid`` of partitions 0,
                            1, 3 and 5
==========================  ==================================================

A line input counts from the register that sign-off picks at the mean
arrival; its clock path shares only the root with the partition's, so both
ends take the 5% derates on their whole latency: 0.05 x (802 + 527) = 66 ps
at SS on run 33's layout, more than the 50 ps that the budgets of 400 and
450 ps leave the top's buffer and wire. The two extra make-up stages on
every tap but the strip's (``CLOCK_STRIP_LEAD``) had been needed while the
strip's clock cells stood outside its boxes, and only added latency once
they stood inside; run 34 drops them.

3. Sign-off run 34
==================

The whole run took 51 minutes on ten cores and ended as follows::

    SIGNOFF FAIL vellum_mfa (not signed off): 23 passed; failed: routing, drc,
    slack, clocks; open: lvs, electrical

Routing, drc and clocks failed only on their pending rows, which no longer
fail, and those rows are removed. The following table gives the figures
beside those of run 29 (SS unless named).

==================================  =====================  =====================
Figure                              Run 29                 Run 34
==================================  =====================  =====================
Die area (goal at most 191,000)     190,935 um2            190,935 um2
Router markers (routing)            7,800                  0 (passes)
Deck markers, 396 of 1,980 windows  1,293                  0 (passes)
LVS shorts                          88                     8
Setup, func, SS                     -138.4 ps (412 ends)   -22.8 ps (11 ends)
Setup, func, TT                     -12.1 ps               +95.1 ps
Hold, worst corner                  -12.0 ps (FF)          +4.9 ps (FF)
Port skew of the top's port regs    101.0 ps (SS)          passes at every corner
Clock latency (sign-off's mean)     794.5 ps               652.5 ps
Clock slew at the pins, TT          passes                 27.6 ps (limit 60)
Slew misses, SS / TT / FF           82 / 41 / 39           73 / 2 / 2
Power, typical                      88.1 mW                132.2 mW
Partitions' power counted           8 x 10.18 mW           8 x 15.71 mW
Static drop, VDD / VSS              0.87% / 0.92%          1.25% / 1.34%
Mutants, general / control          28 / 20                28 / 20
Wire length                         786,834 um             721,047 um
==================================  =====================  =====================

The 11 setup misses at SS are four clock gate enables in the feeds and
relays of ports 5 and 7 and in the MBIST sequencer, whose cones pass gates
that the floorplan put in other groups (the path from port 5's feed back to
its own response gate runs through 12 buffers); the top's scan inputs 128 to
134 into the strip's first scan flops, whose port buffers at the south pins
are kept unsized; and ``line_valid`` of partition 4, by 0.2 ps. The repair
round had read its own extraction 19 ps better (-3.8 ps). The slew misses lie
on the configuration router's broadcast nets to the relays, whose registers
(``SDFHx1_ASAP7_75t_R``) and repair buffers drive them, and which no step
after the tree repairs on routed wires. The LVS shorts each join four slot
switch outputs of one partition that the partition ties low through one
net, so the top's GDS joins their ports; a tie cell for each output inside
the partition, a new partition layout and sign-off, would part them. The
deck check ran on the default draw of windows only; further draws (seeds 1
and 2) were not run on this GDS.

The drop maps in ``doc/img`` were drawn again by ``scripts/ir_map.py`` from
the sign-off output of run 34 and of the partition's run 30::

    ir_map mfa_port: worst drop 0.236% on VSS at full load
    ir_map vellum_mfa: worst drop 1.344% on VSS at full load
    ir_map mfa_port+vellum_mfa: PASS  summed worst drop 1.580% at full load,
      1.976% at 1.25 times full load (limit 3.0%)
