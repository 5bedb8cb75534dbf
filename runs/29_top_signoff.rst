.. ---------------------------------------------------------------------------
.. 29_top_signoff.rst : top rebuilt from the tree stage, whole sign-off
.. ---------------------------------------------------------------------------

=================================================
Run 29: top rebuilt from the tree, whole sign-off
=================================================

The layout of run 26 was rebuilt from its placement with the test-net trees
placed where they are meant to stand and the nets named apart from their
drivers (``make final-vellum_mfa``, the tree stage on four threads, routing
and after on eight), and signed off whole with ``signoff run
signoff/vellum_mfa.toml -j 8 --record`` into ``build/signoff/vellum_mfa``.
The partition is the signed-off layout of run 25, unchanged.

1. Layout
=========

The following table gives the stage figures of the layout flow at SS, on
the estimates each stage holds, beside those of run 26.

==========================  ================  ================
Figure                      Run 26            Run 29
==========================  ================  ================
Global route, edges over    374               144
Setup WNS after the tree    -259.7 ps         -272.0 ps
Setup WNS, global route     -336.4 ps         -484.8 ps
Router markers, route       7,114 (9 rounds)  5,922 (8 rounds)
Setup WNS, routed           -180.0 ps         -152.0 ps
Setup WNS after the round   -111.6 ps         -111.8 ps
Hold WNS after the round    +15.3 ps          +15.6 ps
Router markers, final       7,494             6,819
Cells, final                20,467            18,549
==========================  ================  ================

With the test-net trees in place the global router's overflow fell to 144
edges, but detailed routing still stopped, judging that it would not close.
Of its 5,922 markers, 3,164 lie in the west side channel beside partition 0,
1,757 in the east one and 685 in the strip's west end, on the wires that
climb from the strip to the channels and on the APB slave's gates that
global placement put into the port-buffer columns there.

2. Sign-off
===========

The whole run took 67 minutes and ended as follows::

    SIGNOFF FAIL vellum_mfa (not signed off): 23 passed; failed: slack, clocks;
    open: routing, drc, lvs, electrical

The following table gives its figures beside those of run 25 (SS unless
named).

==================================  =====================  =====================
Figure                              Run 25                 Run 29
==================================  =====================  =====================
Die                                 213.678 x 896.4 um     213.516 x 894.24 um
Die area (goal at most 191,000)     191,541 um2            190,935 um2
Setup, func                         -121.5 ps (line in)    -138.4 ps (strip)
Setup, func, TT                     met                    -12.1 ps (sys_mfp)
Hold, FF                            -27.6 ps, 23 ends      -12.0 ps, 112 ends
Top clock latency (mean)            about 1,060 ps         794.5 ps
Port skew of the top's registers    within 44.4 ps         101.0 ps
Slew misses at SS                   277, worst 0.76 ns     81, worst 0.76 ns
Router markers                      3,186                  7,800
Deck markers (396 windows)          461                    1,293
LVS shorts                          192                    88
Drop, worst rail                    1.05%                  0.92%
Power (partitions at 10.18 mW)      87.7 mW                88.1 mW
Placed cells of the top             26,441                 18,549
==================================  =====================  =====================

The line inputs, whose setup failed run 25 by 121.5 ps, now meet at SS,
and no hold buffer stands on them at the top. Their hold at FF misses by
12.0 ps: the repair round read +15.6 ps on its own extraction, which keeps
the route's faults as drawn, and sign-off's extraction reads about 27 ps
less. The setup misses left are inside the strip, from the APB bridge's
address registers through the register-read multiplexer to
``u_top_regs.reg_rdata`` (about 20 repair buffers in series), and on the
strip's configuration paths to the relays of ports 6 and 7 in channel 3.
The strip's west half is clocked from channel 1's trunk buffer over a wire
of about 230 um, whose first chain cell takes 277 ps, and its registers,
among them several of the top's port registers, spread the port skew to
101 ps.

The slew misses left are a repair buffer in the strip and the scan enable
pins of the strip's clock gates, whose leaves drive up to 24 loads over
40 um. With the test-net trees misplaced (run 26) there were 1,646.

3. Project checks
=================

The project's checks ran on the final netlists and layouts of run 29 and
the partition's signed-off layout, with the following results.

===========================  ======  ===============================================
Check                        Result  Figures
===========================  ======  ===============================================
scan-shift                   pass    16 and 137 chains, longest 274 flops
xprop-reset                  pass    38 signals over 3,374 cycles, none unknown
gated-flops                  pass    98.9% partition, 96.9% top
slvt-share                   pass    1.04% partition, 10.09% top
utilization                  pass    54.6% partition, 80.8% top with partitions
latency-netlist              pass    10 cycles on all eight ports; MBIST passes
sram-enables-netlist         pass    power and sram_enables runs, no stray enable
power-loads                  pass    9.1% idle, 31.6% two ports (whole macro)
model-timing (top)           pass    the top's model within 15 ps of its netlist
flat-timing                  fail    setup -50.2 ps, hold -99.5 ps, skew 96.5 ps
===========================  ======  ===============================================

Flat timing measures the partitions' port registers at 351.9 to 495.7 ps
and the top's registers at 210.3 to 524.0 ps, so the worst port register
stands 96.5 ps from the top's mean although the partitions' mean is 0.8 ps
from it. The partition's own tree spreads its port registers over about
100 ps, which a tree at the top cannot take back; the allowance of 40 ps
needs a partition tree that brings its port registers together. Its worst
hold path runs from ``core_reset_n$_DFF_P_`` in the strip's west half to a
relay's reset register in channel 1.

4. Not run
==========

The deck check was not run on further draws of the top's GDS (seeds 1 and
2, ``make drc-seeds-vellum_mfa``), since each takes about an hour. The
partition was not signed off again as a whole after its configuration
gained the SRAM power entry and the SRAM enable bench, so the top counts
each partition with the 10.18 mW of run 25; the figures with the SRAM power
are in run 28. ``make model-timing-mfa_port`` was not run again on this
layout, since the partition's views here still lack the SPEF of each corner
that its target reads.
