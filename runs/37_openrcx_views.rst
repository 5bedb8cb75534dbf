.. ---------------------------------------------------------------------------
.. 37_openrcx_views.rst : views on OpenRCX, the top laid out again
.. ---------------------------------------------------------------------------

===================================================================
Run 37: both levels' views on OpenRCX, the top laid out on them
===================================================================

Run 36 signed the top off on the partition's views of run 35, whose SPEF
came from the router's own extraction, the one that counts every via at
0 ohm (``runs/36_openrcx_round_line_stages.rst``). The top's synthesis,
layout and sign-off all time the partitions by those views. This run writes
the views of both levels on the OpenRCX extraction that signs the partition
off, lays the top out again on the new views from its netlist, and mends the
clone rule of the top's repair round where the new route showed it short.
The partition's layout is run 35's, signed off then (SIGNOFF PASS, 29
passed) and not changed since. The layouts were built in a second checkout
of the same commits with its own build folder, and again in ``build/`` of
the main checkout from commit d39b584, which gave the same DEF and GDS byte
for byte (GDS SHA-256 8c0f949f...). Thread counts are the makefiles' (top
placement and tree 4, routing and after 8). Sign-off:
``signoff run signoff/vellum_mfa.toml -j 12 --record``.

1. The partition's views
========================

``make views-mfa_port`` now extracts the partition's final DEF with
``flow/common/rcx_spef.tcl`` and writes each corner's Liberty view on that
SPEF, one corner a session (commit 4643c12). Against the views of run 35, on
the same layout, the largest value of each pin's tables moved by -19 to
+26 ps: the TDM outputs and the scan outputs most, in both directions;
``line_valid``'s setup by -4 ps. The views' own timing of the committed
constraints reads the partition's setup at SS 34.6 ps and its hold at FF
10.4 ps, against sign-off's +37.6 and +10.4 ps of run 35.

2. The top on the new views
===========================

The top's synthesis reads the partition's slow view, so the top was laid
out again from synthesis. Its route came out with 0 router markers; before
the round the round's own reading was setup -87.1 ps and hold -48.6 ps.

=========================  ======================  ======================
Figure (round, after its   First round             Second round
last route)                (commit 0f76c47's       (commit c1d73c7)
                           parent rule)
=========================  ======================  ======================
Setup, SS                  -11.6 ps, 3 ends        +3.7 ps
Hold, FF                   +2.6 ps                 +2.5 ps
Sign-off setup / hold      not run                 +4.7 / +2.4 ps
Cells (top's own)          18,475                  18,454
=========================  ======================  ======================

The three misses of the first round were clock gate enables: port 7's feed
response gate (-11.6 ps), port 7's relay pulse gate (-8.8 ps) and the
configuration router's response gate (-0.6 ps). The first two run from their
register out to an inverter shared with the other channel, 424 um along the
column, and back. The timing repair had remapped the last gate on the way back into an
inverter and a NAND, so the clone rule took that inverter, 145 um from the
register, for the gate, and passed the path by without a word in the log.
The rule now walks past buffers and inverters to the first logic gate,
counts the inversions, and feeds that gate from the register's net itself
when they are even, or from a clone of the shared inverter when they are
odd (commit c1d73c7). In the second round it fed five gates from their
registers (the enables of ports 5 and 7's relay pulse gates, port 7's feed
response gate and the port 6 and 7 enables' loops), cloned two inverters,
and removed 54 buffers and inverters left without a load. The configuration
router's gate stands 16 um from its register and is left alone, as the log
now says.

The line stages of run 36 (``eco_fixes.tcl``) went to ports 3, 4, 5 and 7.
After the round's second route they were ``BUFx6f_ASAP7_75t_SL`` on ports
3, 4 and 7 and the LVT flavour on port 5, which left those ports 6.6 to
18.1 ps on each side of their line window. Port 0, whose clock pin came
latest (454 ps), kept 12.5 ps of line setup and 2.3 ps of hold and no stage.
The round's first route changed 4,108 nets and its second 6, with 0 router
markers after each.

3. Sign-off of the top
======================

The whole run took 37 minutes on twelve cores (with the project's flat and
model checks running beside it) and ended::

    SIGNOFF PASS vellum_mfa: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==================================  =====================  =====================
Figure                              Run 36                 Run 37
==================================  =====================  =====================
Partition views                     run 35 (router's       run 37 (OpenRCX)
                                    extraction)
Setup, func, SS                     +8.3 ps                +4.7 ps
Setup, func, TT / FF                +156.8 / +205.8 ps     +151.0 / +203.5 ps
Hold, FF                            +6.0 ps                +2.4 ps
Router markers / deck markers       0 / 0                  0 / 0
LVS                                 passes                 passes
Clock latency (sign-off's mean)     654.1 ps               655.2 ps
Clock slew at the pins              28.2 ps                26.7 ps
Power, typical                      132.1 mW               132.2 mW
Static drop (worst rail)            1.34%                  1.34%
Mutants, general / control          28 / 20                28 / 20
Wire length                         709,339 um             716,332 um
Cells (top's own, final)            17,853                 18,454
==================================  =====================  =====================

The worst hold is ``line_valid[0]`` into partition 0 (+2.4 ps at FF), whose
clock pin stands latest and has no stage; the worst setup at SS (+4.7 ps)
is a line input too. The drop maps in ``doc/img`` were drawn again by
``scripts/ir_map.py`` from the sign-off outputs of the partition (run 35)
and the top (run 37)::

    ir_map mfa_port: worst drop 0.236% on VSS at full load
    ir_map vellum_mfa: worst drop 1.344% on VSS at full load
    ir_map mfa_port+vellum_mfa: PASS  summed worst drop 1.581% at full load,
      1.976% at 1.25 times full load (limit 3.0%)

and the picture of the routed top by ``make image-routed-vellum_mfa``. The
views of both levels were rebuilt (``make views-mfa_port``,
``make views-vellum_mfa``).

4. The project's checks
=======================

``make project-checks`` ran in the second checkout, on the same layouts
(the same GDS and DEF bytes), as far as the flat timing, which could not
run there for want of sign-off's outputs; the flat and model checks then
ran in ``build/`` of the main checkout after the sign-off.

==========================  ==============================================
Check                       Result
==========================  ==============================================
Scan shift                  PASS: 16 chains a partition, 137 at the top,
                            longest 274
Four-state reset            PASS on the RTL and the final netlists
Gated flops                 PASS: 98.9% partition, 96.9% top
SLVT share                  PASS: 1.04% partition, 12.52% top
Utilization                 PASS: 54.6% partition, 81.0% top
Latency and MBIST           PASS on the final netlists (peak, mbist,
                            power and SRAM enable runs)
Power at three loads        PASS: 81.35 mW full, 9.0% no port, 31.5% two
                            ports (standard cells, whole macro)
Flat timing, first          FAIL: port registers 60.6 ps from the top's
                            mean (allowance 40); hold -66.7 ps on the
                            system frame inputs; setup +29.8 ps (check of
                            commit d39b584, see below)
Flat timing, mended         PASS (commit b39f52f): func setup +5.2 ps and
                            hold +13.1 ps at SS, +179.9 and +10.4 ps at
                            FF; shift and capture met; port registers
                            22.0 ps from the top's mean at SS, 39.6 ps at
                            FF
Model, partition            FAIL: at FF the line inputs' setup +26.2 ps
                            and the TDM outputs' hold +26.3 ps better on
                            the model than on the netlist, at one pin each
Model, top                  FAIL: one configuration pin's hold at SS
                            17.9 ps better on the model; every other group
                            within 5.1 ps
==========================  ==============================================

The first flat figures were wrong. The flat check read each partition's
SPEF with ``read_spef -path`` in a session with two corners defined. A probe
on this layout counted the drivers left without parasitics
(``report_parasitic_annotation``): 212,172 after the top's SPEF, 185,665
after the first partition's in a session without corners, but 208,436
after all eight partitions' in the check's own session, with one corner
defined as with two, and 116 with none. So the check had timed the
partitions without their wires (the top's mean arrival read 416.5 ps
against sign-off's 655.2 ps at SS), in this run and before it. The check
now runs each corner in a session of its own without corners defined,
three sessions side by side, and fails as unreadable when more than 500
drivers stay without parasitics; its test feeds it 208,436 and sees it
fail. Mended, it ran in 21 minutes and passed. It still counts the inputs
from the register nearest the mean of all registers, one inside a
partition, where sign-off counts from one of the top's.

The partition's model, now written on OpenRCX, passes at SS; in run 35,
on the router's extraction, the configuration pins' hold at SS had read
31.4 ps better than the netlist. At FF the line inputs' setup and the TDM
outputs' hold both read about 26 ps better on the model, at every pin of
the two groups (20.3 to 26.2 and 22.3 to 26.3 ps), as a clock about 26 ps
later at the partition's registers on the fast model would give. The cause
was not found in this run.

5. Deck check on further draws of the top
=========================================

``signoff run signoff/vellum_mfa.toml --only drc -j 5 --seed N --out
build/signoff/vellum_mfa.drc-seedN``, the commands of ``make
drc-seeds-vellum_mfa``, ran for seeds 1 and 2 side by side on the top's
GDS of this run, and each ended::

    PASS  drc          3 of 3 items passed, 4062 s   (seed 1)
    PASS  drc          3 of 3 items passed, 4012 s   (seed 2)
            note: the deck ran on 396 of the die's 1980 windows; --seed draws others

So the default draw and both further draws pass on this GDS; how far the
three draws overlap was not read. The partition's GDS is run 35's, on
which seeds 1 and 2 passed then.

6. Not run
==========

A clean-checkout ``make signoff`` and the release runs (``signoff run
--release``) of either level.
