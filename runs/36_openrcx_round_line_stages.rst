.. ---------------------------------------------------------------------------
.. 36_openrcx_round_line_stages.rst : the top's round on OpenRCX, line stages
.. ---------------------------------------------------------------------------

=======================================================================
Run 36: the top's repair round on OpenRCX, clock stages for the lines
=======================================================================

Run 35 left the top at SIGNOFF OPEN, setup -12.1 ps at SS on 3 ends, because
the repair round read the top's long data paths up to 43 ps faster than
sign-off did. This run finds the cause of that difference, times the round
on an extraction that matches sign-off's, and then balances the line inputs'
window at each partition's clock pin. Every round of this run starts from
run 35's route (the partition and the top's netlist, placement, tree and
route are run 35's); only the round and the final stage were built again,
in ``build/`` of the main checkout, with the makefiles' thread counts (top
routing and after: 8). Sign-off runs: ``signoff run signoff/vellum_mfa.toml
--only slack,electrical -j 8`` after each round, and the whole run
``signoff run signoff/vellum_mfa.toml -j 10 --record`` on the last.

1. The cause of the extraction difference
=========================================

Sign-off extracts the top in OpenROAD (OpenRCX) after setting each cut
layer's resistance from the platform's RC settings (17.2 ohm a via on V1 to
V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9). The kit's
technology LEF gives the cut layers no resistance, and its extraction rules
hold wires alone. Two probes on run 35's final top:

* the router's own extraction, run with and without those resistances set on
  the cut layers of its database, wrote the same SPEF byte for byte, and
  timed the same (worst setup -1.5 ps at SS on a line input in both, against
  sign-off's -12.1 ps on the port 6 enable's loop);
* ``flow/common/rcx_spef.tcl``, an OpenROAD script that reads the LEFs and
  the DEF, sets the platform's via resistances (read from its
  ``set_layer_rc -via`` lines) and extracts with the kit's rules, wrote a
  SPEF that differs from sign-off's only in its header's date; 25 seconds.

So the router's extraction counts every via at 0 ohm whatever the database
holds, and the round's long paths, with some ten vias a net, read faster by
that. The round now writes a DEF of its database, extracts it with that
script, and reads the SPEF for each corner (commit 34cb7bb); the data-net
derate of 1.35 that stood in for the difference is gone.

2. Rounds
=========

Each round below is ``flow/vellum_mfa/eco.tcl`` on run 35's route, followed
by the final stage. Figures marked round are the round's own reading after
its route; sign-off's are from ``--only slack,electrical``.

========================  =====================  =====================  =====================  =====================
Figure                    A: OpenRCX             B: line stages, read   C: stages sized after  D: stages beside
                                                 on the extraction      the route              their pins
========================  =====================  =====================  =====================  =====================
Setup, SS (round)         -4.2 ps                +10.2 ps               +6.4 ps                +6.4 ps
Hold, FF (round)          +7.2 ps                -9.2 ps                -9.1 ps                +7.2 ps
Sign-off setup / hold     -4.7 / +7.3 ps         not run                not run                +8.3 / +6.0 ps
Ends under 0 (sign-off)   8, all line inputs     --                     --                     none
========================  =====================  =====================  =====================  =====================

A. On OpenRCX's parasitics the round met every register path of run 35's
three misses (the port 6 enable's loop, the MBIST gate's enable, the
configuration gates); the only misses left were line inputs of ports 3, 4
and 7, -4.7 ps at SS on 8 ends. The round read -4.2 ps. A probe timed each
partition's line inputs on this layout: ports 2 to 7 kept 17 to 25 ps of
hold at FF with 5 ps or less of setup at SS, port 0 kept 21 ps of setup and
6 ps of hold. The partitions' clock pins stand within half a trim stage of
their median on the tree stage's estimate, which leaves their windows that
far apart on the routed wires.

B. After the hold repair, a partition whose line setup is under the target
(6 ps) and whose hold is at least 4 ps wider gets one clock stage in front
of its clock pin; each candidate (BUFx2 to BUFx8, L and R flavours) is put
in turn and the partition's window read again. Read on the extraction, the
stages chosen cut the tap's extracted net, whose parasitics the timer then
drops, and after the route the line inputs of some ports missed hold at FF
(-12.1 ps, -9.2 ps once the flavours were tuned).

C. The trials were read as the change that each makes on estimated wires,
added to the extracted window, and after the route the stage is sized again
on the extraction, where the timer reads a candidate of the same pins on the
stage's own wires; a new size is routed again in a second small route (12
nets). Hold still missed (-9.1 ps): the stage, placed on its pin inside the
partition's outline, joined no group, and legalization put it outside the
channel's feed box, 33 um from the pin on ports 1 to 6 (port 5: line hold
-19.1 ps after the route, 12.2 ps foreseen).

D. The stage is set in the channel just outside the partition's edge at its
pin, and joins the feed box it stands in there. After the route all seven
stages were sized to BUFx6f in the fastest flavour, and every partition's
line window was at least 6.4 ps on both sides at the round's reading. The
round rerun from the committed scripts gave the same database byte for byte.

The trials' foresight stays rough: the stages chosen before the route read
about 17 ps later at their partitions' line inputs after it. The sizing
after the route decides.

3. Sign-off of the top
======================

The whole run on round D took 52 minutes on ten cores and ended::

    SIGNOFF PASS vellum_mfa: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==================================  =====================  =====================
Figure                              Run 35                 Run 36
==================================  =====================  =====================
Setup, func, SS                     -12.1 ps (3 ends)      +8.3 ps
Setup, func, TT / FF                +140.2 / +196.5 ps     +156.8 / +205.8 ps
Hold, FF                            +5.8 ps                +6.0 ps
Router markers / deck markers       0 / 0                  0 / 0
LVS                                 passes                 passes
Clock latency (sign-off's mean)     657.1 ps               654.1 ps
Clock slew at the pins              28.2 ps                28.2 ps
Power, typical                      132.2 mW               132.1 mW
Static drop (worst rail)            1.34%                  1.34%
Mutants, general / control          28 / 20                28 / 20
Wire length                         716,599 um             709,339 um
Cells (top's own, final)            18,169                 17,853
==================================  =====================  =====================

This sign-off times the partitions by their Liberty views of run 35, which
the router's own extraction gave; run 37 writes the views on OpenRCX and
lays the top out again on them. The project's checks and the views were not
run on this layout.
