.. ---------------------------------------------------------------------------
.. 35_tie_cells_targeted_round.rst : partition tie cells, top repair edits
.. ---------------------------------------------------------------------------

==========================================================================
Run 35: a tie cell for each tied output, targeted edits in the top's round
==========================================================================

Run 34 left three classes of miss at the top: 8 LVS shorts between tied
slot switch outputs, 73 slew misses at SS on the configuration router's
broadcast nets, and setup -22.8 ps at SS on 11 ends. This run gives each
tied output of the partition a tie cell of its own, signs the partition off
again, rebuilds the top on the partition's new views, and adds targeted
edits to the top's repair round (``flow/vellum_mfa/eco_fixes.tcl``). Every
layout was built in ``build/`` of the main checkout with the thread counts
of the makefiles (partition 6; top placement and tree 4, routing and after
8). Sign-off runs: ``signoff run signoff/mfa_port.toml -j 5`` and
``signoff run signoff/vellum_mfa.toml -j 10 --record``.

1. Partition: a tie cell for each tied output
=============================================

Synthesis leaves the 24 slot switch outputs that the RTL holds at 0 on one
tie cell and one net. The top drives each of those ports onto a net of its
own, so the merged GDS joined them through the partition's net: the 8 LVS
shorts of run 34, one for each partition. The partition's repair round
(``flow/mfa_port/eco.tcl``, commit eb28ea0) now gives every such port after
the first a ``TIELOx1`` at its pin, on a net named after the port.

The first rebuild of the final stage laid the whole partition out again:
the layout flow's ``finish`` target checks dates back to the floorplan, and
the build folder was older than the checked-out hook scripts, so the
repaired database was dropped (the final netlist had 26,047 cells, the
round's 26,326). The final stage now names the flow's steps one by one. The
partition was then rebuilt from its netlist in 4 minutes 51 seconds.

===========================  ====================  ====================
Figure                       Run 30                Run 35
===========================  ====================  ====================
Tie cells on tied outputs    1 for 24 ports        24, one a port
Round, setup / hold (flow)   +37.3 / +10.5 ps      +37.2 / +10.5 ps
Sign-off                     SIGNOFF PASS          SIGNOFF PASS
Setup, SS / hold, FF         +37.6 / +10.4 ps      +37.6 / +10.4 ps
Power, typical               15.71 mW              15.71 mW
Static drop                  0.24%                 0.24%
Cells, final                 26,303                26,326
===========================  ====================  ====================

The partition's sign-off took 50 minutes on five cores and ended
``SIGNOFF PASS mfa_port: 29 passed``. Its views were rebuilt
(``make views-mfa_port``, one corner a session, from an SDC without
drivers); the LEF is byte for byte that of run 30, and the Liberty views
differ where the tied outputs are.

2. Top: the round's targeted edits
==================================

The top was rebuilt from its netlist on the new views (its synthesis reads
the partition's Liberty view). Its route came out with 0 router markers
(setup -102.4 ps, hold -25.0 ps on the layout flow's extraction before the
round). The round's edits were worked out in trial rounds on run 34's route
and on this one, each a copy of the routed database through
``flow/vellum_mfa/eco.tcl`` alone (about 5 minutes a trial):

* Sizing the slew drivers before the stock repair made the repair take all
  its setup work back: the drivers are sized after the repairs.
* The round's own hold repair had put four hold buffers on each scan
  input's path into the strip's first scan flops, which then kept about
  75 ps of hold at FF while setup missed at SS. After the hold repair,
  hold buffers on paths within the setup margin are removed while their
  hold slack less their delay stays over the margin (42 to 48 removed).
* Clock gate enables in the feeds and relays, and the port enables' hold
  loops in the strip, ran out to an inverter shared with another group and
  back through two chains of slew buffers. Such a path gets an inverter of
  its own at its first gate, fed from the register's net, after the stock
  setup repair (before it, the repair set the clones' ends apart) and only
  where the register's other paths have the slack for the clone's input
  wire (a clone on the port 7 enable cost its scan output 23 ps).
* Sign-off read the data paths of this route up to 43 ps slower than the
  round's own extraction did; sign-off's parasitics, read into the round's
  timer, gave sign-off's figures within 0.3 ps, so the difference lies in
  the extraction, not the timer. Extractions with other settings of the
  round's extractor changed nothing. The edits therefore pick their paths
  with the data nets derated late by 1.35 (the SDC has 1.05), which read the
  gate enables, the port enable loops and the line inputs within 17 ps of
  sign-off; the stock repairs keep the SDC's derates (with the larger one,
  the repair added a third more buffers and the round's route was left with
  two shorts in the west side channel).
* Gates and buffers of the slower flavours left on paths within the margin
  take the fastest one; a flavour swap keeps the cell's place and wires.

The following table gives sign-off's slack and electrical checks
(``--only slack,electrical``, or with clocks) on the rounds of this route.

=====================  ==================  ==================  ==================
Figure (sign-off)      Round of 1f0f398    Round of a7237f4    Round of c6ff82d
=====================  ==================  ==================  ==================
Setup, func, SS        -42.7 ps, 6 ends    -12.1 ps, 3 ends    -24.4 ps, 5 ends
Slew over the limit    6 at SS, 2 at FF    none                none
Clocks                 pass                not run             not run
=====================  ==================  ==================  ==================

The round of commit c6ff82d added a buffer at every gate input slower than
40 ps on paths within the margin and let the port 6 enable's loop take its
clone; sign-off then read the port 7 enable's loop, the MBIST gate's
enable and a relay's control gate enable worse, and the commit was taken
back (0d04fcf). One more variant was built in a second checkout and not
committed: the clone rule of c6ff82d, a buffer only at slow inputs whose
driver stands 60 um away or more (5 buffers), and the line inputs' port
buffers under 5 ps of slack sized for the best setup (23 sized). Sign-off's
slack and electrical checks then read every line input met (line_valid of
partition 7 +1.4 ps), but the port 7 enable's loop -25.7 ps, the MBIST
gate's enable -20.1 ps and the configuration router's response gate
-16.8 ps, and 2 slew misses at FF; it was dropped. Each change of the round
moves the routed wires of some thousand nets, and sign-off's reading of the
paths within about 20 ps of the limit moves with them. The layout of run 35 is the round of commit a7237f4, built
again from commit 0d04fcf (GDS SHA-256 af04af9c...). Its round, on the
layout flow's extraction: 1 clone, 15 flavour swaps, 43 hold buffers
removed, 32 drivers sized for slew, 3,855 nets routed again, 0 markers;
setup -10.0 ps (line inputs only), hold +10.3 ps, 18,169 cells.

3. Sign-off of the top
======================

The whole run took 59 minutes on ten cores (with the project's checks and
the views running beside it) and ended as follows::

    SIGNOFF OPEN vellum_mfa (not signed off): 28 passed; open: slack

The following table gives its figures beside those of run 34 (SS unless
named).

==================================  =====================  =====================
Figure                              Run 34                 Run 35
==================================  =====================  =====================
Die area (goal at most 191,000)     190,935 um2            190,935 um2
Router markers (routing)            0                      0
Deck markers, 396 of 1,980 windows  0                      0
LVS shorts                          8                      0 (passes)
Setup, func, SS                     -22.8 ps (11 ends)     -12.1 ps (3 ends)
Setup, func, TT / FF                +95.1 ps / met         +140.2 / +196.5 ps
Hold, FF                            +4.9 ps                +5.8 ps
Slew misses, SS / TT / FF           73 / 2 / 2             0 / 0 / 0
Clock latency (sign-off's mean)     652.5 ps               657.1 ps
Clock slew at the pins              27.6 ps                28.2 ps
Power, typical                      132.2 mW               132.2 mW
Static drop, VDD / VSS              1.25% / 1.34%          1.25% / 1.34%
Mutants, general / control          28 / 20                28 / 20
Wire length                         721,047 um             716,599 um
Cells (top's own, final)            18,270                 18,169
==================================  =====================  =====================

The three setup misses at SS are the port 6 enable register's hold loop
(-12.1 ps), which runs from the register in the strip out to an inverter
shared with port 6's relay and back (the round did not clone it, since the
register's other paths had 51.7 ps against the clone's estimated 23.8 ps and
the margin of the rule of commit a7237f4); the MBIST clock gate's enable
from port 7's relay (-0.8 ps), 630 ps of wire and buffers across the die to
a gate clocked 138 ps early; and ``line_valid`` of partition 7 (-0.5 ps).

The drop maps in ``doc/img`` were drawn again by ``scripts/ir_map.py`` from
the sign-off output of run 35 at both levels::

    ir_map mfa_port: worst drop 0.236% on VSS at full load
    ir_map vellum_mfa: worst drop 1.344% on VSS at full load
    ir_map mfa_port+vellum_mfa: PASS  summed worst drop 1.580% at full load,
      1.976% at 1.25 times full load (limit 3.0%)

and the picture of the routed top by ``make image-routed-vellum_mfa``. The
views of both levels were rebuilt (``make views-mfa_port``,
``make views-vellum_mfa``). The deck check on further draws of windows:
``make drc-seeds-mfa_port`` on the partition's GDS of run 35 passed with
seed 1 (1,153 s) and seed 2 (998 s), each on three cores; on the top's GDS
see section 5.

4. The project's checks
=======================

``make project-checks`` on the final netlists of run 35 gave:

==========================  ==============================================
Check                       Result
==========================  ==============================================
Scan shift                  PASS: 16 chains a partition, 137 at the top,
                            longest 274
Four-state reset            PASS on the RTL and the final netlists
Gated flops                 PASS: 98.9% partition, 96.9% top
SLVT share                  PASS: 1.04% partition, 15.18% top
Utilization                 PASS: 54.6% partition, 80.9% top
Latency and MBIST           PASS on the final netlists (peak, mbist,
                            power and SRAM enable runs)
Power at three loads        PASS: 81.30 mW full, 9.0% no port, 31.5% two
                            ports (standard cells, whole macro)
Flat timing                 FAIL: port registers 62.0 ps apart (allowance
                            40); hold -76.4 ps on ``scan_in[129]``, -33.1 ps
                            on the APB inputs; setup +38.1 ps
Model, partition            FAIL: within 15 ps of the netlist but three
                            groups (one configuration pin's hold at SS
                            31.4 ps better, line setup and TDM hold at FF
                            17.5 and 16.4 ps better), on paths with 84 ps
                            of slack or more
Model, top                  PASS: within 15 ps of the netlist at both
                            corners
==========================  ==============================================

The flat run counts the scan inputs from a register inside partition 3,
99 ps before the capture register in the strip; sign-off counts them from
a register of the top at the mean of the top's registers and reads their
hold met. The round trims the scan inputs' hold buffers against sign-off's
reference, so the flat run now reads them worse than the APB inputs,
its worst hold in run 34 (-33.1 ps).

5. Deck check on a further draw of the top
==========================================

``signoff run signoff/vellum_mfa.toml --only drc -j 12 --seed 1 --out
build/signoff/vellum_mfa.drc-seed1`` on the top's GDS of run 35 took 49
minutes and ended::

    PASS  drc          3 of 3 items passed, 2960 s
            note: the deck ran on 396 of the die's 1980 windows; --seed draws others

The default draw and seed 1 each passed on 396 of the top's 1,980 windows;
how far the two draws overlap was not read. Seed 2 was not run on this GDS.
