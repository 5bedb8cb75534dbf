.. ---------------------------------------------------------------------------
.. 31_top_columns.rst : top rebuilt with closed side columns, whole sign-off
.. ---------------------------------------------------------------------------

==========================================================
Run 31: top rebuilt with the side columns held, sign-off
==========================================================

The top was rebuilt from its synthesized netlist (``make final-vellum_mfa``,
placement and the tree stage on four threads, routing and after on eight)
nine times, each layout judged at placement, global route or the repair
round. The last one, built by the scripts of commit 7a3e50d, went to a whole
sign-off run (``signoff run signoff/vellum_mfa.toml -j 8 --record``), which
was stopped after 17 minutes, once the cause of its failures was found;
run 32 continues from there. The partition is the signed-off layout of runs
25 and 30, unchanged.

1. The cause of the route's markers
===================================

Run 29's route stopped with 5,922 markers, 4,127 of its final 7,800 in the
west and 2,367 in the east side channel beside partition 0. A count of the
nets with wire in a 10 x 14 um box at the foot of the west side channel gave
895 nets, and the router's own report named that box "more nets than
tracks". The cells in the 3 um port-buffer columns beside partition 0 were
1,237 on the west side and 1,262 on the east side (run 29's final database):
besides the 124 + 44 line-input buffers, 225 + 71 + 53 repair buffers, 95
NOR2 and 87 inverters of the APB slave's and bridge's data paths on the
west, and 302 repair buffers on the east. The strip itself was 3.5% full.
Those cells could wire out only along the 10 um side channel, since the
partitions block M1 to M6. The test-enable slew misses had a cause of their
own: an inverter pair that synthesis put in front of the strip's clock gate
enables was placed in channel 3 and its repair buffers ran 350 um down the
west column; and the scan repeaters were also inserted into the scan-enable
tree, since the pattern ``scan_*`` took in the partitions' enable pins.

2. Layouts
==========

Each row names what the layout changed from the one before, and its
figures at SS on the flow's own estimates.

==  ========================================================  ======================================
#   Change                                                    Result
==  ========================================================  ======================================
1   Ports buffered before placement, side columns an           the south edge's port buffers were
    exclusive region of the line and slot switch buffers       placed up to 130 um from their pins;
                                                               placement WNS -2.5 ns
2   Every port buffer set beside its pin after placement       the bridge's gates went to the east
                                                               end of channel 0: -812 ps on the
                                                               APB-to-core crossing
3   Unnamed gates join the group of the registers they         route: 38 markers, all M4 corner and
    reach                                                      end-of-line spacing between line pins
                                                               and the via pads of an M5 strap 0.3 um
                                                               from the west edge; repair round
                                                               setup -122.6 ps, hold +15.7 ps
4   First M5 strap pair 1.3 um from the edge; the repair       route 0 markers; the repair round read
    round reads the SDC again on its extraction                the port delays from a register 112 ps
                                                               off the mean before this; setup -300.6 ps
5   Gates in front of partition inputs and south outputs       setup -1,059 ps at global route: chains
    grouped; port nets kept from the placer's buffering        of buffers from global placement's own
                                                               buffering climbed from channel 3 to
                                                               channel 5 and back
6   Global placement changes no cells                          placement -1,110 ps (run 29: -1,208);
                                                               route 0 markers; the repair round moved
                                                               neighbours, rerouted 6,035 nets and left
                                                               296 markers
7   The tree stage repairs setup only; the repair round        route and repair round 0 markers;
    legalizes only new and resized cells; the strip gets a     setup -88.6 ps, hold -10.0 ps
    trunk node and tap drivers, the other taps two more
    make-up stages
8   Clock stages set beside the pins they serve after each     setup -306.2 ps, hold -74.3 ps; dropped
    repair
9   Layout 7, its round holding cells that moved as well       sign-off below, stopped
==  ========================================================  ======================================

Layouts 2, 3 and 4 show that small changes move the placement a long way:
layout 4 differed from layout 3 only in the M5 strap offset and the repair
round, and its tree stage ended at -751 ps against -270 ps. Layout 8 put the
stages in front of the strip's ungated registers beside their registers
again, and the setup paths into those registers, which the late clock had
covered, then missed by up to 300 ps; the layout was dropped.

The stage figures of layout 9 were as follows (SS; hold over all corners).

==========================  ================  ================
Figure                      Run 29            Run 31, layout 9
==========================  ================  ================
Cells placed                16,444            16,758
Placement WNS               -1,208 ps         -1,110 ps
Setup WNS after the tree    -272.0 ps         -319.7 ps
Global route                144 edges over    0 edges short of tracks
Setup WNS, global route     -484.8 ps         -248.3 ps
Router markers, route       5,922 (8 rounds)  0
Setup WNS, routed           -152.0 ps         -131.5 ps
Hold WNS, routed            -0.1 ps           -339.9 ps
Setup WNS after the round   -111.8 ps         -85.5 ps
Hold WNS after the round    +15.6 ps          -11.3 ps
Router markers, final       6,819             0
Cells, final                18,549            19,638
==========================  ================  ================

The repair round added 1,746 cells, most of them hold buffers: on the
extracted route the strip's ungated registers, padded by up to ten chain
stages to their gates' median, stand up to 400 ps late, since timing repair
moves registers after their stages are placed.

3. Sign-off of layout 9, stopped
================================

The checks that had ended after 17 minutes read as follows; drc, mutants
and the others were not run to their end, and the run wrote no report.

=============  ======================================================================
Check          Result
=============  ======================================================================
routing        every item passes; only the pending row, which no longer fails, fails
slack          setup -101.3 ps at SS (relay of port 6 to the response gate of the
               configuration router), TT met, hold -33.5 ps at FF (line_valid into
               partition 3), 429 ends
clocks         clock slew 180 ps at TT (limit 60) at the strip's registers; port skew
               139.9 ps at SS (limit 44.4)
electrical     235 slew misses at SS, worst 0.67 ns at scan enable pins in the strip
ir             2.14% VDD, 2.47% VSS (limit 2.0), at clock stages in channel 0
lvs            8 shorts, each between the buffered nets of four slot switch outputs
               that the partition ties low
structure      the scan outputs of the top's chains written as assignments in the
               netlist, read as second drivers
passed         lock, size, design, equiv, rtl, parasitics, corners, placement,
               crossings, grid, bench, coverage, macros, gatesim, power,
               exceptions, constrained, sdc
=============  ======================================================================

The clock slew, the port skew, the drop, the scan enable slew and most of
the timing misses came from one cause, found by tracing the strip's clock
paths: legalization keeps every cell of no group out of the groups' boxes,
inclusive ones too. The strip's two boxes cover it all but a 0.5 um band,
so its trunk node, tap drivers and chain stood in that band at the die's
corners, and the stages in front of its gates and registers and the scan
enable leaves stood in channel 0, 100 um from their cells; a register
behind four such stages arrived 406 ps after the mean. The same rule is the
likely reason why run 29's ungrouped gates of the strip stood in the side
columns beside partition 0, the nearest rows outside the strip's boxes;
that was not checked on run 29's database. Run 32 places every scripted
cell into the group of the box it is meant to stand in.

4. Flow checks
==============

``port_columns.tcl`` stops the flow when a line or slot switch port has
more than one buffer (FLW-990) or the column group does not account for
every such port (FLW-991); FLW-990 stopped the first placement of this run,
when it still required one buffer on every port and the tied slot switch
outputs had none. The placement report's region check (FLW-960) stopped the
second placement, since it then read only the first box of a region and
counted 4,238 of the 4,368 column buffers as outside; it now reads every box,
and passed with 0 outside. ``port_group.tcl`` stops the flow when the column
group is missing (FLW-992); that was not seen to fire.
