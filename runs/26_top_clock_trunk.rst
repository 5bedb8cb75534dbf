.. ---------------------------------------------------------------------------
.. 26_top_clock_trunk.rst : top clock trunk, outline and side channels
.. ---------------------------------------------------------------------------

================================================
Run 26: top clock trunk, outline, side channels
================================================

Run 25 left the top level with its line inputs 121.5 ps short at SS, hold
misses at FF and 3,186 router markers, nearly all traced to the stock clock
tree: fed from the middle of the south edge, it brought the partitions' clock
pins to 755 to 885 ps and the top's registers to 1,110 to 1,200 ps at SS, and
its wire to the partition pins did not shrink at FF. This run replaced it with
the trunk of section 5.2 of the specification, snapped the outline to its
limits and kept the side channels for wires. Each trial below was judged at
the tree stage or at global route (four threads for placement and the tree,
eight for routing) in ``build/vellum_mfa``.

1. Outline
==========

``outline.py`` and ``macros.tcl`` now snap the channels down, to 37 rows and
185 sites (9.99 um). The first placement showed that ``place_macro`` moves the
partition up onto its own track grid: asked for x = 9.99 um it placed the
partition at 10.032 um, which widened the west side channel past the limit.
The partition's west edge can only stand at 0.048 + n x 0.096 um, so the west
side channel is 9.936 um and the east one 9.99 um. The die is 213.516 x
894.24 um (190,935 um2, goal at most 191,000), and ``macros.tcl`` stops with
FLW-946 if a side channel is over 10 um.

2. Clock trunk
==============

The first trunk climbed from the south edge: ten stages of
``BUFx16f_ASAP7_75t_R`` from the pin to each partition, at about 75 ps a stage
at SS, brought the pins to 780 to 885 ps, no better than the stock tree. The
clock pin was then moved to the west edge at channel 3, so that the trunk runs
half the column each way and every tap is seven stages deep. The tree
stage's figures on wires estimated from the placement were as follows.

==========================================  ============  ============
SS, placement estimates                     Stock, run 24  Trunk, run 26
==========================================  ============  ============
Partition clock pins                        755 to 885    569 to 623
Top registers, mean                         1,110         888
Partitions' registers from the top's mean   -131 to +27   -38 to +21
==========================================  ============  ============

Four problems showed on the way, each with its fix:

* The strip's registers sit behind clock gates of up to 45 registers spread
  over the die's width, and their leaf trees came out 120 to 150 ps slower
  than a channel's. The strip now has two taps, one for each half, that hang
  without make-up stages or tap driver from channel 1's trunk buffer.
* The leaf trees behind the gates of one tap differed by up to 130 ps, and
  ungated registers on the tap's net arrived 370 ps before the latest gated
  ones, which cost 4,800 hold buffers in the strip in one trial. Early gates
  and ungated registers now get chain stages in front of their clock pins,
  aimed at the tap's median gate.
* A chain cell in front of a partition pin gave a slew of 144 ps there and
  added 70 ps, not 25. Pin trims use ``BUFx8_ASAP7_75t_R``.
* On global routes the trunk up the column came out 40 to 80 ps faster and the
  leaf trees slower than on placement estimates, which left the partitions up
  to 102 ps early on the top's mean. The global route stage now repeats the
  pin trims and the chain setting on its own estimate
  (``grt_post.tcl``).

At global route the tree then stands as the following table gives (SS).

==========================================  ================
Item                                        Run 26, 5_1_grt
==========================================  ================
Partition clock pins                        583 to 638 ps
Top registers, mean (min to max)            899 (770 to 979)
Partitions' registers from the top's mean   -32.9 to +22.4 ps
==========================================  ================

3. Side channels and relays
===========================

Global routing of the first trunk layout overflowed in channel 0's west
half and beside partition 0 (3,214 congested cells, up to 13 tracks over a
cell). Three relays shared channel 0, and the placer had filled the west side
channel beside partition 0 with the strip's gates and repair buffers on their
way to channel 0. Each step below was judged by the number of congested
cells in the global router's report.

==========================================================  ==========  =========
Layout                                                      Congested   WNS (ps)
==========================================================  ==========  =========
Three relays in channel 0, side channels open               3,214       -250.0
At most two relays a channel, 8 um clear of its west end    1,753       -378.8
Rows beside partitions cut to a 3 um column at each edge    2,407       -336.4
Same, with soft blockages over the columns                  not routed  -4,100.1
==========================================================  ==========  =========

A hard placement blockage over the side channels was refused by detailed
placement (DPL-0033), since the rows' end and tap cells stood under it. With
soft blockages over the columns the line inputs' port buffers were placed far
from their pins, and placement repair added 14,000 buffers (32,340 cells,
WNS -4.1 ns at placement), so that trial was dropped. The layout that was
routed has the relays two to a channel and the side rows cut to the columns.
Its congestion lies in the side channels beside partition 0 (1,522 cells,
mostly vertical), where the wires from the strip to the channels climb, and
the global router left 374 gcell edges over (run 24: 324 to 337).

4. Test nets
============

``scan_en`` and ``test_mode`` get a tree of their own at the tree stage
(``ports.tcl``): a spine of ``BUFx8_ASAP7_75t_R`` with one buffer in the strip
and in each channel, and ``BUFx4_ASAP7_75t_R`` leaves over stretches of 40 um
with at most 24 loads. ``scan_en`` reaches its 1,768 loads through 9 spine and
85 leaf buffers, and ``test_mode`` its 8 partition pins through the spine
alone.

5. Route and repair round
=========================

Detailed routing of the layout of section 3 stopped after 9 rounds with
7,114 markers, the router judging that it would not close (DRT-9910;
run 24 ended at 1,526 after 21 rounds). Of the markers of its fifth round,
9,845 of 12,725 lay in the west side channel beside partition 0 and 1,820 in
the strip's west end, mostly shorts, on the nets of the APB slave and the
bridge (``apb_pwdata[13]``, ``apb_prdata[3]``, ``apb_paddr[4]``) and on
gates that global placement had put into the 3 um column there. The
column's rows, left for the port buffers, took the APB slave's gates on
their way to channel 0.

Extraction refused the route's shorts (RCX-0577), and the repair round now
extracts again with the wires as drawn instead of falling back to placement
estimates. The round's figures at SS on that extraction were as follows.

=======================================  ===============  ===============
Figure                                   Before (route)   After (round)
=======================================  ===============  ===============
Setup WNS                                -180.0 ps        -111.6 ps
Hold WNS                                 -34.7 ps         +15.3 ps
Top registers, mean (min to max)         803 (691, 889)   804
Partitions' registers from the mean      +0.8 to +43.0    up to +42.9
Cells                                    17,917           20,467
Router markers                           7,114            7,494
=======================================  ===============  ===============

The setup misses left are the configuration paths from the strip to the
relays of ports 6 and 7 in channel 3 (about 430 um in one cycle) and paths
inside the strip's west half, whose registers arrive 40 ps after the other
taps'. The line inputs, 121.5 ps short in run 25, are no longer among the
40 worst ends.

A further layout that held the port buffers to the columns in an exclusive
region, buffering the ports in a hook before global placement, was judged at
placement and dropped: the hook's port buffering found no port to buffer,
and with none the placement repair added 13,700 buffers (30,480 cells, WNS
-4.3 ns).

6. Sign-off attempts
====================

The first whole sign-off run of this layout stopped its equivalence, power,
drop and netlist simulation checks at synthesis's reading of the netlist::

    ERROR equiv   ... ERROR: Cannot add cell `\clock_chain_0_1' because a signal
                  with the same name was already created

The tree stage named each buffer's output net after the buffer, and a net
and an instance of one name are not legal Verilog. ``net_names.tcl`` now
renames each such net with a suffix as the last step of the repair round.
On this layout it renamed 221 nets in the routed database and wrote its DEF
and netlist again, with no wire or cell changed, and the run was started
again. That second run was stopped after 21 of its checks, once its slew
and clock figures had shown the next fault:

==================================  ======================================
Check                               Result (second run, stopped)
==================================  ======================================
equiv, gatesim, bench, coverage      pass
slack, setup at SS                   -137.6 ps, 365 ends (strip to top_regs)
slack, hold at FF                    -10.8 ps, 111 ends (line_valid[3])
electrical, slew at SS               1,646 pins over, worst 3.6 ns at
                                     g_port[7].u_port/test_mode
clocks, port skew at SS              91.7 ps (limit 44.4), 10 of 19 port
                                     registers over
==================================  ======================================

The slews came from the test-net trees: ``ports.tcl`` read their buffers'
locations in microns as database units, so all 103 spine and leaf buffers
stood at the foot of the west column beside partition 0 (x 0.1 to 2.2 um,
y 31 to 34 um) and drove the whole column from there. Their nets were also
the most frequent in the global router's congestion beside partition 0. The
location was corrected and the layout rebuilt from the tree stage (run 29).
