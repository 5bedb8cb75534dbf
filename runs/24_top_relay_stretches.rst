.. ---------------------------------------------------------------------------
.. 24_top_relay_stretches.rst : second layout of the top to GDS
.. ---------------------------------------------------------------------------

==============================================
Run 24: relay stretches, port buffers, route
==============================================

The partition was rebuilt from its committed files (``make views-mfa_port``,
six threads) and came out as in run 12, 26,303 cells, setup +37.2 ps and hold
+10.5 ps at the final report. Its whole sign-off run on that GDS ended in
SIGNOFF PASS again (run 25), so the top takes in a GDS that a run of the
partition's own has judged.

The top was then taken from synthesis to GDS with ``make final-vellum_mfa``
(placement and tree on four threads, routing and after on eight), in
``build/vellum_mfa``.

1. Relays in stretches of their own
===================================

In run 22 about 23,000 of the 25,405 router markers lay in channels 0 to 3,
where each relay shared its channel's feed region. The feed's span is now
found from the partition pins that reach the feed (x = 120 to 161 um, widened
to 80 um), and each relay of a channel gets an equal stretch of the channel
to the west of it (``flow/vellum_mfa/macros.tcl``). On the routed database,
timed as in run 22 on wires estimated from the placement, the relay and
feed paths then came within 27 ps of meeting, as the following table shows
(SS, functional mode).

=========================================  ===============  ===============
Worst setup slack, group of endpoints      Run 22           Run 24
=========================================  ===============  ===============
Relay registers and clock-gate enables     -70 ps           -10.7 ps
Feed registers                             -60 ps           -26.7 ps
Config router, from the relays             -54 ps           -6.4 ps
Line inputs of the partitions              -120 ps          -111.4 ps
=========================================  ===============  ===============

On global routes, whose estimate is longer over the partitions, the feed
and config router groups read -95 and -112 ps.

2. Ports and test nets
======================

Sign-off of run 23 found 129 ports without a buffer (the 128 scan outputs
and ``core_rst_n``) and ``test_mode`` at the partitions with a slew of
2.14 ns. After the timing repair, the tree stage now buffers every port that
switches and has none, chains ``test_mode`` up the column with one buffer
beside each partition pin, and sizes the gates that drive the partitions'
scan inputs to x6, all with the test ports' case analysis lifted
(``flow/vellum_mfa/ports.tcl``). On placement estimates the slew of
``test_mode`` at the partitions fell from 4.1 to 7.6 ns to 18 to 100 ps.

Two other ways were tried at the tree and left, each on the same placement:

==================================================  =========  ==========
Trial                                               WNS (ps)   Hold (ps)
==================================================  =========  ==========
Whole slew repair, case analysis lifted, before     -1,087.8   -52.7
the timing repair
The same, after the timing repair                   -369.2     -50.8
Late partitions' clock pins moved up the tree       -317.0     -178.2
Neither (the run taken on)                          -108.9     -50.6
==================================================  =========  ==========

The first left unbuffered 430 um wires on relay 7's request gate, the second
cost the reset synchronizers' recovery, and the third made the partitions
later still, since the cell up the tree then drives the pin's wire too.

3. Routing
==========

Global routing left 324 gcell edges with more wires than tracks. Detailed
routing stopped after its 20 rounds with 1,728 markers, and the repair round
(``make eco-vellum_mfa``) routed 1,813 nets again and left 2,183. Extraction
refuses the shorts (RCX-0577), so the round timed wires estimated from the
placement. The markers lie as the following table gives.

=========================================================  ========
Place                                                      Markers
=========================================================  ========
West side channel beside the strip (x 0 to 10, y 27 to 54)  1,515
West end of channels 0 and 1 (x 10 to 20)                  459
Elsewhere                                                  209
=========================================================  ========

The strip is only 3.5% full (229 um2 of cells), but the side channel beside
partition 0 holds 2,443 cells. Most are the hold buffers of port 0's line
inputs and the repair buffers of the wires from the strip to the relays of
ports 0 to 2, which stand at the west end of channel 0. A trial that kept
the relays 20 um off that end gave a tree with a latency of 1,446 ps and a
partition 173 ps late, so it was not routed.

4. Figures
==========

The stages gave the figures in the following table (SS, functional mode).

==========  ========  ==========  =========  ========  ===========  ===========
Stage       WNS (ps)  TNS (ps)    Hold (ps)  Cells     Clock (ps)   Partition
==========  ========  ==========  =========  ========  ===========  ===========
Placement   -685.2    -30,318     +37.0      16,188    ideal
Tree        -108.9    -71,865     -50.6      21,212    1,197.1      +63.1 ps
Global      -139.7    -87,869     -40.7      21,212    1,200.2      +54.5 ps
Route       -120.9    -67,894     -4.7       21,212    1,046.6      +44.7 ps
Repair      -120.9    -68,097     -4.7       22,023    1,046.6      -45.8 ps
==========  ========  ==========  =========  ========  ===========  ===========

The partition column gives each partition's registers against the mean of
the top's registers. The tree left ports 0 to 2, next to the root, 52 to
63 ps late, and a delay buffer at a partition's pin moves it by 60 to 80 ps,
so the alignment hunts round the 12 ps aim and ends at 46 ps, over the
40 ps that the partition's budgets allow.

5. Second layout
================

The first whole sign-off run of this layout (run 25) found the partitions'
scan inputs at up to 1.15 ns of slew, since each chain of a partition runs
from the south pins up the column and back, and hold at FF 32 ps worse than
the repair round had read on its estimates (-36.7 against -4.7 ps). The
tree stage now puts a buffer in every channel that such a scan net crosses
(661 buffers on 1,471 nets), and the repair round aims 42 ps further for
hold where extraction refuses the route. The second layout ran from the
tree on, on the same placement, and gave the figures in the following table.

==========  ========  ==========  =========  ========  =========
Stage       WNS (ps)  TNS (ps)    Hold (ps)  Cells     Markers
==========  ========  ==========  =========  ========  =========
Tree        -108.9    -71,867     -50.6      21,873
Global      -127.8    -88,783     -51.6      21,873    337 edges
Route       -120.9    -67,378     -4.8       21,873    1,526
Repair      -120.2    -67,964     -4.9       26,441    2,781
==========  ========  ==========  =========  ========  =========

The repair round added 4,568 hold buffers, and routing them again in its
six rounds left 1,255 more markers than the route had. Sign-off of this
layout is run 25.

6. Not checked
==============

Timing after routing rests on placement estimates, since no extraction of
the flow's own ran.
