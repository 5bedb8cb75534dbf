.. ---------------------------------------------------------------------------
.. 39_port_buffers_at_pins.rst : the top's port buffers at their pins
.. ---------------------------------------------------------------------------

================================================================================
Run 39: the top's port buffers at their pins, and both levels from a clean clone
================================================================================

Run 38 left one project check failing: the top's timing model read the APB
pins' hold at SS up to 17.9 ps better than its netlist. This run finds why
the APB inputs' wires were so long, fixes the top's placement at that cause,
closes the three faults that the new placement brought out in the repair
round and in the model check, and builds and signs off both levels with one
``make signoff`` in a clean clone.

1. Cause: port buffers legalized into channel 0
===============================================

A probe of the top's final database of run 38 listed, for every input pin,
the cells on its net and their distance from the pin. Each of the 234 port
buffers of the south edge (APB, ``sys_*``, resets and scan) stood in
channel 0, at y = 128 to 132 um, 130 um north of its pin and about 100 um
from its loads: ``apb_pwdata[26]``'s buffer ``input35`` 138.5 um from its pin
(the 34.8 fF of run 38), ``scan_in[59]``'s 172 um. Reading the database of
each placement stage of that run showed where they went:

=====================  ============================  ===========================
Stage                  ``input35`` (``apb_pwdata``   Group
                       ``[26]``)
=====================  ============================  ===========================
3_3 global placement   (62.5, 0.0), beside its pin   none
3_4 placement repair   (62.5, 0.0)                   none
3_5 legalization       (53.9, 129.9), channel 0      none
=====================  ============================  ===========================

The step after global placement (``free_port_columns``) sets every port
buffer beside its pin, as its comment says; but the south edge's buffers
belonged to no group, and legalization keeps a cell of no group out of every
group's box. The strip's two boxes (``strip_apb`` and ``strip_core``) cover
it all but a 0.5 um band, so the legalizer moved the buffers to the nearest
rows free of boxes, in channel 0.

2. Trials on run 38's build
===========================

Each trial rebuilt the top from its placement on run 38's netlist and the
partition's views, in the build of run 38, with the makefile's thread
counts.

Trial A, commit b0d53b4: port buffers in the strip's groups
------------------------------------------------------------

``free_port_columns`` now adds each south-edge buffer to the group of the
strip box it is set in, and stops if one stands in no box. The log reads
"234 port buffers outside the columns stay beside their pins ...; 234 joined
a strip box's group". On the routed top every such buffer stood within
1.65 um of its pin (was up to 172 um). The route ended with 0 violations
and the repair round with setup +6.6 ps and hold +1.3 ps on its own reading.

* The top's model check passed: every pin within +0.5 ps (run 38: APB hold
  +17.9 ps at SS, ``sys_*`` -3.8 / +4.2 ps; now within 0.6 ps).
* Sign-off of that layout was stopped once its timing checks had run:
  ``electrical`` failed with 5 pins over the slew limit at SS, the worst
  ``load_slew53519/A`` at 364.6 ps (limit 320).
* The partition's model check failed at +15.5 ps (``g_port[7]`` ``cfg_ack``,
  hold at FF; section 4).

The slew misses had the same cause as the buffers. A probe of the
placement stages counted 998 cells that the placement repair had added in
the strip's boxes with no group; legalization moved them out, to the band
above the strip and to channel 0. ``load_slew53519``, put at (22.6, 20.2) by
the repair, was legalized to (208.9, 30.0), 190 um away, and the repair
round's resize then moved it to channel 0 (202.0, 128.8), 240 um of wire
from the register that drives it.

Trial B, commit 7081bcc: repair cells in the strip's groups
-------------------------------------------------------------

Before the placement step's legalization, every cell that stands in a box
of the strip or a channel now joins that box's group ("groups: 998 cells
joined the group of the box they stand in"). The stage figures improved:

=======================  ==========================  ==========================
Stage (flow's reading)   Trial A: setup / hold (ps)  Trial B: setup / hold (ps)
=======================  ==========================  ==========================
3_5 legalization         -1,098.9 / +12.4            -1,008.0 / +12.7
4_2 tree and repair      -287.9 / -68.6              -213.9 / -44.4
5_1 global route         -149.9 / -94.1              -89.5 / -80.4
5_3 route                -76.9 / -78.4               -36.9 / -82.4
=======================  ==========================  ==========================

The repair round then stopped with ``ODB-0368`` ("attempt to change master of
dont_touch instance input1095"): its slew step resizes port buffers, but
freed the ``dont_touch`` of those in the columns only, and a scan input's
buffer beside its pin now drove a pin over the step's bound.

Trial C, commit c8fa379: repair round
-------------------------------------

The slew step frees a south-edge port buffer's ``dont_touch`` for its swap
alone. The round then ended at setup -7.1 ps, at one end: port 6's enable
register ``u_top_regs.port_en[6]``, a slow-flavour ``SDFHx1`` in the strip
(output slew 256 ps into 22 fF), to the clock gate of its relay 700 um north
through seven fast buffers (next end +6.8 ps). The flavour step on paths
within the margin now also gives the launching register the fastest
flavour, unless that lowers the worst hold slack; two registers took it and
the round ended at setup +7.0 ps and hold +8.4 ps.

The whole sign-off of this layout (75 min on 8 cores) ended::

    SIGNOFF FAIL vellum_mfa (not signed off): 28 passed; failed: electrical, record

with ``drc``, ``lvs``, ``slack``, ``ir`` and ``mutants`` passing, one pin
over the slew limit (``load_slew50801/A`` 338.6 ps at SS), and the record
check failing on the new cell area (2,446.6 um2, recorded 2,378.3) and wire
length. The slew miss: the repair round's slew step had read the route
before its edits, where the net from ``load_slew50800`` in channel 3 to
``load_slew50801`` in channel 2 had 16.3 fF; the route of the edits drew it
at 47.8 fF through the west side channel.

Trial D, commit a76b74f: slew read again
----------------------------------------

The slew step runs a second time on the first route of the edits, with the
second sizing of the partitions' clock stages, before the second route.
The round alone, on trial C's route in a folder of its own, upsized 9 more
drivers and ended at setup +7.0 ps and hold +8.4 ps; on its last extraction
no pin was over 320 ps (one over 300 ps, at 307.4 ps).

3. Run 39: both levels from a clean clone
=========================================

How the run was made
--------------------

A clone of the repository at commit c8fa379 was made at 18:30 in a folder of
its own under ``/var/cache``, with an empty ``build/`` folder and a link to
the locked limits beside it, and ``make signoff`` ran there with the
makefiles' thread counts (``SIGNOFF_CORES`` 8). Three later commits were
pulled into the clone while it ran, each before the first step that reads
what it changes:

=========  ======  =====================================  =========================
Commit     Pulled  Changes                                First read by
=========  ======  =====================================  =========================
a76b74f    18:58   ``flow/vellum_mfa/eco.tcl``            the top's repair round
                                                          (after 19:17)
a90e0fa    19:37   ``scripts/model_timing.*``, its test   the model checks (21:05)
d17e770    20:02   ``runs/signoff.csv`` (two figures)     the top's record check
                                                          (20:34)
=========  ======  =====================================  =========================

So the partition's steps ran on files of c8fa379 that the later commits
leave unchanged, every step of the top from synthesis on files of a76b74f,
and the project's checks on those of a90e0fa. The two figures of d17e770
(the top's cell area and wire length, which the layout moved past the
record check's 2%) were written by ``signoff run signoff/vellum_mfa.toml
--only placement,routing --record`` on the same clone's routed top, beside
its sign-off, and committed.

=====================================  ==============  =========
Step                                   Clock time      Minutes
=====================================  ==============  =========
Partition synthesis to GDS and views   18:31 to 18:37  6
Partition sign-off (8 cores)           18:37 to 19:18  41
Top synthesis to GDS                   19:18 to 19:31  13
Top sign-off (8 cores)                 19:31 to 20:35  63
Top views with hand-off SDC            20:35 to 20:37  2
Project checks                         20:37 to 21:21  44
=====================================  ==============  =========

``make signoff`` took 170.5 minutes and ended with exit 0. The top's repair
round read as trial D's (setup +7.0 ps, hold +8.4 ps, 18,448 cells). Every
port buffer of the APB, ``sys_*`` and reset pins stands within 1.4 um of
its pin; 25 scan-side buffers stand 5 to 14.3 um from theirs, moved along
the edge by the repair cells now kept in the strip.

Sign-off
--------

Inside ``make signoff``::

    SIGNOFF PASS mfa_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vellum_mfa: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each level's lock check compared the locked limits, and the top's record
check passed all 24 items. The partition's release run, ``signoff run
signoff/mfa_port.toml --release -j 4 --out build/signoff/release-mfa_port``,
ran in the same clone after its sign-off and ended in SIGNOFF PASS, 29
passed, its record check 23 of 23 (48.5 min). The top's release run,
``signoff run signoff/vellum_mfa.toml --release -j 5 --out
build/signoff/release-vellum_mfa``, ran in the same clone once its sign-off
had passed, beside the project's checks and the further deck draws, and
ended::

    SIGNOFF PASS vellum_mfa: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with its record check 24 of 24 (93.7 min). Commit d17e770, the clone's state
for both release runs, is tagged ``v1.1``.

==================================  =====================  =====================
Figure                              ``mfa_port``           ``vellum_mfa``
==================================  =====================  =====================
Setup, func, SS / TT / FF           +37.6 / +155.4 /       +7.3 / +162.0 /
                                    +204.8 ps              +219.4 ps
Hold, func, SS / TT / FF            +27.7 / +15.8 /        +35.4 / +27.1 /
                                    +10.4 ps               +8.2 ps
Clock latency (sign-off's mean)     260.5 ps               653.7 ps
Clock slew                          26.0 ps                27.5 ps
Power, typical                      15.71 mW (6.09 SRAM)   132.6 mW
Static drop (worst rail)            0.236%                 1.346%
Deck markers (judged)               0                      0
Mutants, general / control          100% / 90%             93.3% / 100%
Cells (placed, the top's own)       26,326                 18,448
Die area                            18,973.8 um2           190,934.5 um2
==================================  =====================  =====================

Against run 38 the top gains 2.6 ps of setup at SS and 5.8 ps of hold at
FF. The top's GDS has SHA-256 c25a6b4c..., its DEF 04044d4b...; the
partition's GDS has run 38's bytes (881b14a6...).

The project's checks
--------------------

==========================  ==============================================
Check                       Result (run 39)
==========================  ==============================================
Scan shift                  PASS: 16 chains a partition, 137 at the top,
                            longest 274
Four-state reset            PASS on the RTL and the final netlists
Gated flops                 PASS: 98.9% partition, 96.9% top
SLVT share                  PASS: 1.04% partition, 15.17% top
Utilization                 PASS: 54.6% partition, 81.0% top
Latency and MBIST           PASS on the final netlists: ``tdm_sof`` 10
                            cycles after ``sys_fp`` on all eight ports;
                            MBIST, power and SRAM enable runs pass
Power at three loads        PASS: 81.81 mW full, 8.9% no port, 31.2% two
                            ports (standard cells, whole macro)
Flat timing                 PASS: func setup +15.5 ps and hold +27.7 ps at
                            SS, +197.1 and +10.4 ps at FF; port registers
                            20.2 ps from the top's mean at SS, 31.8 ps at FF
Model, partition            PASS: every pin within +5.8 ps
Model, top                  PASS: every pin within +0.6 ps
==========================  ==============================================

The SLVT share of the top rose from 12.52% since the round gives the fast
flavour to launching registers too (trial C). The models' differences
(model less netlist, ps, worst slack of each group and the range at single
pins):

==============  =======  ===============================  ===============================
Group           Corner   Partition, setup / hold          Top, setup / hold
==============  =======  ===============================  ===============================
Line inputs     slow     -1.0 (-8.6 to +1.9) /            +0.3 (+0.2 to +0.5) /
                         -8.3 (-8.4 to +0.7)              -0.4 (-0.6 to -0.4)
Line inputs     fast     +1.5 (-3.5 to +1.7) /            +0.1 (+0.1 to +0.2) /
                         -4.5 (-4.6 to +0.4)              -0.2 (-0.3 to -0.2)
System inputs   slow     -0.6 (-0.7 to +3.0) /            +0.5 (+0.5 to +0.5) /
                         +0.5 (-3.5 to +0.5)              -0.6 (-0.6 to -0.6)
System inputs   fast     -0.9 (-0.9 to +1.8) /            +0.2 (+0.2 to +0.2) /
                         +0.8 (-2.1 to +0.8)              -0.3 (-0.3 to -0.3)
TDM outputs     slow     -2.9 (-7.4 to +0.6) /            -0.9 (-1.5 to -0.7) /
                         -0.2 (-0.9 to +5.8)              +0.2 (-0.1 to +0.6)
TDM outputs     fast     -2.2 (-4.2 to +0.1) /            -0.6 (-0.8 to -0.2) /
                         +1.5 (-0.3 to +3.4)              -0.0 (-0.2 to +0.1)
Configuration   slow     -1.1 (-5.7 to +3.0) /            -0.7 (-9.2 to +0.5) /
                         -0.7 (-4.8 to +4.0)              +0.5 (-0.7 to +0.6)
Configuration   fast     -1.2 (-3.2 to +1.8) /            -0.5 (-5.2 to +0.3) /
                         -0.9 (-2.6 to +2.5)              +0.2 (-0.4 to +0.3)
==============  =======  ===============================  ===============================

The top's configuration group holds the APB pins and ``irq``; their hold at
SS, +17.9 ps on the model in run 38, is now within +0.6 ps.

The hand-off SDC files of the top read back (func, on the views' OpenRCX
extraction): setup 20.6 ps at SS and hold 15.1 ps at FF, against 7.3 and
8.2 ps with the committed constraints (``signoff/pending``, row
``top_views``).

Pictures
--------

``doc/img/vellum_mfa_place.png`` and ``doc/img/vellum_mfa_route.png`` were
drawn again from this run's placed and routed DEF by ``make image-vellum_mfa``
(with the placement kept as built) and ``make image-routed-vellum_mfa``. The
drop maps in ``doc/img`` were drawn again by ``scripts/ir_map.py`` from this
run's sign-off output of both levels::

    ir_map vellum_mfa VDD: worst drop 8.780 mV (1.254%) over 132877 nodes
    ir_map vellum_mfa VSS: worst drop 9.425 mV (1.346%) over 132877 nodes
    ir_map mfa_port: worst drop 0.236% on VSS at full load
    ir_map vellum_mfa: worst drop 1.346% on VSS at full load
    ir_map mfa_port+vellum_mfa: PASS  summed worst drop 1.583% at full load,
      1.978% at 1.25 times full load (limit 3.0%)

4. The model check's pin slack
==============================

On trial A's and trial C's layouts the partition's model check failed at
FF: ``g_port[7]`` ``cfg_ack`` read hold 15.4 ps better on the model, and
``g_port[6]`` ``cfg_ack`` 14.0 ps worse, as if the two ports had swapped
(trial C: model 120.1 and 102.7 ps, netlist 104.7 and 116.6 ps). A probe
appended to the check's timing script reported the worst hold path through
each pin on both sides: 106.7 against 104.7 ps at port 7 and 102.7 against
103.3 ps at port 6, within 2 ps. The check reads the slack that the timer
keeps at a pin (``get_property ... slack_min``), and with clock reconvergence
pessimism removal on that is not the worst path's: it read up to 13.4 ps
more at some output pins of the partition (``cfg_ack``, ``alm_summary``,
``mbist_fail``), on either side.

A second probe read 21 pins of ports 0, 6 and 7 at FF, both ways, with the
removal on and off (model less netlist, ps):

================================  =====  ============  =============  ============
Pin                               Check  On, worst     On, pin slack  Off, pin
                                         path                         slack
================================  =====  ============  =============  ============
``g_port[7]`` ``cfg_ack``         hold   +2.0          +15.4          +2.0
``g_port[6]`` ``cfg_ack``         hold   -0.6          -14.0          -0.6
``g_port[7]`` ``alm_summary``     hold   +1.7          +1.7           +1.7
``g_port[0]`` ``alm_summary``     hold   -0.9          -0.7           -0.9
``g_port[7]`` ``line_valid``      hold   -4.5          -4.5           -4.5
``g_port[7]`` ``cfg_ack``         setup  -2.9          -2.9           -2.9
================================  =====  ============  =============  ============

With the removal off, the slack at every pin probed equalled its worst
path's (within 0.1 ps), and the differences equalled those of the worst
paths with it on, at all 42 readings. A path through a block pin shares its
clock path up to the top's tree on both sides, so both lose the same
removal. Commit a90e0fa turns it off in the check's timing script, which
prints ``model_crpr: off``, and the check refuses a session that does not
print it. Its new test sees that refusal, and fails when run on the check of
commit a76b74f. On trial C's layout both
models then passed: the partition's within +5.8 ps at any pin (was +15.4),
the top's within +0.6 ps. The partition's system and configuration pins
that read up to 53 ps worse on the model in runs 37 and 38 read within
5.7 ps: that was the same pin slack.

5. Not run
==========

* Trial A's layout was not signed off whole; trial B's was not routed past
  the repair round's stop.

6. Deck check on further draws of the top
=========================================

The commands of ``make drc-seeds-vellum_mfa``, one for each seed, ran side
by side in the same clone on this run's top GDS (SHA-256 c25a6b4c...),
beside the top's release run, each with its own folder::

    signoff run signoff/vellum_mfa.toml --only drc -j 4 --seed 1 --out build/signoff/vellum_mfa.drc-seed1
    signoff run signoff/vellum_mfa.toml --only drc -j 4 --seed 2 --out build/signoff/vellum_mfa.drc-seed2

and ended::

    PASS  drc          3 of 3 items passed, 6116 s   (seed 1)
    PASS  drc          3 of 3 items passed, 6165 s   (seed 2)
