.. ---------------------------------------------------------------------------
.. 21_top_clock_tree.rst : clock tree of the top against the partitions
.. ---------------------------------------------------------------------------

=============================================
Run 21: clock tree of the top with relays
=============================================

The top was rebuilt on the partition's routed views, whose Liberty gives an
insertion delay of 340 to 390 ps from the partition's clock pin to its
registers (``max_clock_tree_path``, over the input slew), and on the RTL with
a relay for every port (commit efab194). The relay of each port lies in the
channel nearest the middle of its run, so channels 0 to 3 hold the relays of
ports 0 to 2, 3 and 4, 5 and 6, and 7. The runs are ``make place-vellum_mfa
cts-vellum_mfa``, in ``build/vellum_mfa``; the clock balance is in
``reports/4_2_cts.clock.txt``.

1. Balance of the partitions
============================

The partition's budgets assume that its registers see the clock within 40 ps
of the top's own. The tree builder balances macro pins by the insertion
delay of their Liberty view, but only loosely: the partitions' registers
came out between 57 ps early and 288 ps late on the mean of the top's
registers in five runs of the same flow, as the following table shows.

==================================  =====================  ==============
Run                                 Worst partition (ps)   Top latency
==================================  =====================  ==============
Placed views, first                 +36                    926 ps
Routed views, first                 -57                    1,180 ps
Routed views, relays in the strip   +288                   957 ps
Routed views, relays placed         +79                    1,137 ps
Routed views, 10 um channels        -93                    1,038 ps
Same, run that was routed           -82                    1,053 ps
==================================  =====================  ==============

A hook after the tree now puts a delay buffer (BUFx4) in front of the clock
pin of each partition whose registers are more than 12 ps early, one per
round, until none is. In the run with 10 um channels two rounds left every
partition between -9 and +16 ps of the top's mean (1,038 ps at SS). In the
run that went on to routing the same two rounds overshot ports 0 and 1 to
+43 and +62 ps, and the repair left the worst at +63 ps, over the 40 ps that
the partition's budgets allow. The flow now takes BUFx2, whose step is about
half as long, and takes a delay buffer out again where a partition has
turned late, in the hook and in the repair round after routing.

2. Timing after repair
======================

The repair after the tree gave the figures in the following table.

==============================  ========  ==========  =========  ========
Stage                           WNS (ps)  TNS (ps)    Hold (ps)  Cells
==============================  ========  ==========  =========  ========
Tree, before repair             -579      -136,525    -94        16,931
Tree, after repair              -105      -20,799     +8         18,374
Run that was routed, repaired   -116      -39,194     -24        19,992
==============================  ========  ==========  =========  ========

The latency of about 1 ns follows from the floorplan: the clock enters at
the middle of the south edge, the partition at the top of the column is
875 um away, and its registers lie 350 ps behind its pin. With 5% derates
on both sides, the ports' hold needs about 100 ps of padding, so every line
input of every partition carries hold buffers, which then cost it setup.

3. Not checked
==============

The tree builder's own balance of the top's registers left them 140 ps
apart in the run with relays placed; skew was not bounded beyond
``-max_skew 25``, which the builder counts on its own estimate.
