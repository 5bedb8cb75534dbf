.. ---------------------------------------------------------------------------
.. 38_release.rst : release 1.0, both levels from a clean checkout
.. ---------------------------------------------------------------------------

========================================================================
Run 38: release 1.0, both levels built and signed off from a clean clone
========================================================================

This run builds both levels from nothing, signs each off, writes the views
and runs the project's checks, with one command in a clean clone; then it
runs the sign-off command's release bars on each level. It also finds the
cause of the partition's model check failure of run 37 and mends the check.

1. How the run was made
=======================

A clone of the repository at commit dadd778 was made in a folder of its own
under ``/var/cache``, with an empty ``build/`` folder (a plain folder, not a
link), and ``make signoff`` ran there with the makefiles' thread counts and
``SIGNOFF_CORES`` at its default of 8. While the partition's sign-off ran,
commit 4fd9df0 (the model check's mend, section 4; it changes
``scripts/model_timing.py``, ``scripts/model_timing.tcl`` and
``tests/test_checks.py`` only) was pulled into the clone, so every step
after the partition's sign-off ran on files equal to commit 4fd9df0's, and
the steps before it on files of dadd778 that 4fd9df0 leaves unchanged. The
clone had no ``../shared`` at first, so the partition's sign-off inside
``make signoff`` read its lock check as not applicable; a link to the
locked limits was made before the top's sign-off, and the release runs of
both levels compare the lock.

The release runs, each with its own folder::

    signoff run signoff/mfa_port.toml --release -j 6 --out build/signoff/release-mfa_port
    signoff run signoff/vellum_mfa.toml --release -j 6 --out build/signoff/release-vellum_mfa

ran in the same clone on the same build, once ``make signoff`` had passed
each level's sign-off: the partition's in 42 minutes, beside the top's
sign-off, and the top's in 89 minutes, beside the top's views and the
project's checks (its deck check alone took 88 minutes). The sign-off
command refuses ``--record`` together with ``--release``, since a release
compares its figures with the record (``runs/signoff.csv``); its ``record``
check did so.

2. The build repeats
====================

Every layout stage ran from synthesis. The partition's figures equal those
of run 35 and the top's GDS and DEF equal run 37's byte for byte:

=========================  =========================  =========================
File                       Run 38 (clean clone)       Earlier run
=========================  =========================  =========================
``vellum_mfa.gds``         SHA-256 8c0f949f...        run 37: 8c0f949f...
``vellum_mfa.def``         SHA-256 dfedd804...        run 37: dfedd804...
``mfa_port.gds``           SHA-256 881b14a6...        run 35: not recorded
=========================  =========================  =========================

The top's repair round read setup +3.7 ps and hold +2.5 ps with 18,454 of
its own cells, as in run 37. ``make signoff`` took 172 minutes on the
machine's 15 cores, with one of the release runs beside it from 13:52 on:

=====================================  ==============  =========
Step                                   Clock time      Minutes
=====================================  ==============  =========
Partition synthesis to GDS and views   13:03 to 13:09  6
Partition sign-off (8 cores)           13:09 to 13:44  35
Top synthesis to GDS                   13:44 to 13:52  8
Top sign-off (8 cores)                 13:52 to 15:03  71
Top views with hand-off SDC            15:03 to 15:04  1
Project checks                         15:04 to 15:55  51
=====================================  ==============  =========

3. Sign-off
===========

Inside ``make signoff``, the sign-off command ended::

    SIGNOFF PASS mfa_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vellum_mfa: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and the release runs::

    SIGNOFF PASS mfa_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vellum_mfa: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each run's ``record`` check compared its figures with ``runs/signoff.csv``
(runs 35 and 37) and passed: 23 items of the partition and 24 of the top.
The figures:

==================================  =====================  =====================
Figure                              ``mfa_port``           ``vellum_mfa``
==================================  =====================  =====================
Setup, func, SS / TT / FF           +37.6 / +155.4 /       +4.7 / +151.0 /
                                    +204.8 ps              +203.5 ps
Hold, func, SS / TT / FF            +27.7 / +15.8 /        +13.1 / +17.0 /
                                    +10.4 ps               +2.4 ps
Clock latency (sign-off's mean)     260.5 ps               655.2 ps
Power, typical                      15.71 mW (6.09 SRAM)   132.2 mW
Static drop (worst rail)            0.236%                 1.344%
Deck markers (judged)               0                      0
Mutants, general / control          100% / 90%             93.3% / 100%
Die area                            18,973.8 um2           190,934.5 um2
==================================  =====================  =====================

The top's two surviving mutants are those of run 37 (``port_control.sv``
line 118 in port 1, and ``mbist_seq.sv`` line 48).

4. The model check's reference
==============================

Run 37 left the partition's model check failing at FF: the line inputs'
setup and the TDM outputs' hold read about 26 ps better on the model, at
every pin of the two groups. Two probes found the cause.

* The partition alone, on the views of this run: a shell of its ports
  around the Liberty view, and the netlist with its SPEF, timed in ``sta``
  with an input transition of 5, 27 or 60 ps on ``core_clk`` and the
  constraints' derates, at SS and FF. At the nine pins read (five inputs,
  four outputs) the model was within 1 ps of the netlist in setup and up
  to 5.8 ps worse in hold. The model itself was sound.
* The committed constraints of the top count every port delay from the
  register that the sign-off command's helper finds nearest the mean clock
  arrival of the registers that the session sees. On the model side these
  are the top's registers alone; on the netlist side every partition's
  registers as well. So the two sides timed the partitions' port-fed pins
  from different registers, and the difference was the check's.

Commit 4fd9df0 has the model side print the register that its helper chose
for each clock, and gives the netlist side a copy of the constraints with
that register named in its place. Its new test sees the check pass when
both sides count from one register, and fail with "the model side gave no
reference register for clock core_clk" when the model side names none; the
test, run on the check of commit dadd778, fails with a gap of 26.0 ps. In
this run the check chose the clock pin of ``u_top_regs.port_en[7]$_DFFE_PP_``
at SS and of ``u_top_regs.irq_mask[8]$_DFFE_PP_`` at FF for ``core_clk``,
and of ``u_apb_slave.prdata[21]$_DFF_P_`` at both for ``pclk``.

==============  =======  ====================  ====================
Group           Corner   Run 37: setup / hold  Run 38: setup / hold
                         (worst pin, ps)       (worst pin, ps)
==============  =======  ====================  ====================
Line inputs     fast     +26.2 / -22.3         +1.9 / +0.5
TDM outputs     fast     -24.0 / +26.3         +0.3 / +3.5
Configuration   slow     +3.0 / +4.4           +3.0 / +4.4
Configuration   fast     +1.9 / +11.7          +1.9 / +11.7
==============  =======  ====================  ====================

(The largest difference at a single pin, model less netlist, positive where
the model reads better.) Every group of the partition is now within the
15 ps allowance, and ``model_timing mfa_port`` passes.

The top's own model check is unchanged by the mend, since the hand-off SDC
that it reads holds numbers and no helper. It fails as in run 37: the APB
pins' hold at SS up to 17.9 ps better on the model (``apb_pwdata[26]``),
with setup worse by about as much at each pin (3 to 19 ps). A probe ran the
same check with the hand-off SDC's ``set_driving_cell`` (``BUFx4``) replaced
by an input transition of 20 ps: every group was then within 0.2 ps of the
netlist or worse on the model, and the check passed. The Liberty view lumps
the wire from each input pin to its port buffer into one pin capacitance,
which a driver at the level above drives without the wire's resistance;
the APB inputs have the longest such wires (34.8 fF on ``apb_pwdata[26]``,
16 to 18 fF on the three other inputs read). Shorter wires there need the
port buffers placed at the APB pins, a change of the top's layout that was
not made in this run. The row stands in ``signoff/pending``.

5. The project's checks
=======================

==========================  ==============================================
Check                       Result (run 38)
==========================  ==============================================
Scan shift                  PASS: 16 chains a partition, 137 at the top,
                            longest 274
Four-state reset            PASS on the RTL and the final netlists
Gated flops                 PASS: 98.9% partition, 96.9% top
SLVT share                  PASS: 1.04% partition, 12.52% top
Utilization                 PASS: 54.6% partition, 81.0% top
Latency and MBIST           PASS on the final netlists: ``tdm_sof`` 10
                            cycles after ``sys_fp`` on all eight ports;
                            MBIST, power and SRAM enable runs pass
Power at three loads        PASS: 81.35 mW full, 9.0% no port, 31.5% two
                            ports (standard cells, whole macro)
Flat timing                 PASS: func setup +5.2 ps and hold +13.1 ps at
                            SS, +179.9 and +10.4 ps at FF; port registers
                            22.0 ps from the top's mean at SS, 39.6 ps at FF
Model, partition            PASS (section 4)
Model, top                  FAIL: APB pins' hold at SS up to 17.9 ps better
                            on the model (section 4)
==========================  ==============================================

``make signoff`` ran every step and ended with exit 2, for the top's model
check alone.

The hand-off SDC files read back as in run 37: the top's func files give
setup 5.3 ps at SS and hold 13.9 ps at FF, against 4.7 and 2.4 ps with the
committed constraints (``signoff/pending``, row ``top_views``).

6. Deck check on further draws of the partition
===============================================

``make drc-seeds-mfa_port DRC_CORES=14`` ran in the same clone on the
release's partition GDS (SHA-256 881b14a6...) after the release runs, and
ended for seeds 1 and 2::

    PASS  drc          3 of 3 items passed, 294 s   (seed 1)
    PASS  drc          3 of 3 items passed, 284 s   (seed 2)

7. Not run
==========

The deck check's further draws of the top (``make drc-seeds-vellum_mfa``)
were not run again: they passed on run 37's top GDS, whose bytes this run
repeats (run 37, section 5).
