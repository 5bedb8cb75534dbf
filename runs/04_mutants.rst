.. ---------------------------------------------------------------------------
.. 04_mutants.rst : mutant survivors and the tests that answer them
.. ---------------------------------------------------------------------------

============================================
Run 04: mutant survivors and better tests
============================================

The first mutant runs of sign-off (``--only coverage,mutants``) caught 23 of
30 general mutants at the top and 25 of 30 at the partition, against a bar of
26. Coverage passed at both levels. The survivors showed what the testbench
never looked at, and the following table gives the cause of each group and
the check that was added. No RTL was changed for a survivor.

==============================================  ==========================================
Survivor                                        Check added
==============================================  ==========================================
SLIPS read mux of port 7                        SLIPS read on every slipping port
Bridge completion of an unmapped access         Unmapped top and partition addresses
Port 0 alarm into IRQ_STATUS, port 2            ALARM_MASK on every port, IRQ_STATUS and
``alm_summary`` update                          ``irq`` at each step
Slot checker valid and mismatch of one slot     Slot state read as zero after a core
                                                reset in mid-traffic, on every port
Standby map write decode of port 0              Standby readback after requests to
                                                other registers with equal low bits
TRIB_STATUS clear of one tributary              Every tributary's status read and cleared
March element of the MBIST controller           MBIST status during and after a run
==============================================  ==========================================

After the changes the runs in ``build/signoff/tb_top_mutants2`` and
``build/signoff/tb_port_mutants`` gave the results in the following table.

===========  ================  ================  ================
Level        General (bar 26)  Control (bar 14)  Before
===========  ================  ================  ================
vellum_mfa   28 of 30          20 of 20          23 of 30
mfa_port     29 of 30          15 of 20          25 of 30
===========  ================  ================  ================

1. Survivors left
=================

Most survivors left cannot reach an output within what the specification
allows. Two can and are not tested, and are listed as weaknesses.

* Top, reset value of port 1's enable state: the data path stays in reset, and
  only STATUS[3] differs for one cycle after a reset, before any access can
  arrive.
* Top, the MBIST sequencer's gate enable without the reset: every partition's
  result clears during the reset, so the registers load the same values.
* Partition, a held write not dropped by the data-path reset: the word is
  written to its own row, which the line rewrites before any read.
* Partition, bank 3 write enable stuck at 1: with the kit's SRAM model, which
  reads the old word on a write, no later read sees the change.
* Partition, the decoder's copy of the OMFI prediction taken every word: the
  prediction changes only at a frame start, so the copies agree.
* Partition, the port reset register stuck: the data path still enters reset
  through ``port_en``, and the specification gives no cycle for
  ``tdm_valid`` to fall after a top-level core reset.
* Partition, weakness: the OMFI known flag not cleared by a data-path reset
  shows only if a port is disabled and enabled within about 330 cycles.
* Partition, weakness: a table entry older than 2,047 words shows only with a
  pulse gap near the largest FP_WINDOW.MAX at a fill between 957 and 1,000.

The inserts field of SLIPS is checked in few reads, and the MBIST duration is
bounded but not checked to its exact 2,564 cycles.

2. Two more control mutants caught
==================================

The two weaknesses above now have tests. In the ``port_enable`` run, port 0's
line stops after the last frame whose OMFI was taken before the disable and
resumes with the next frame once the port runs again, and a STATUS read then
expects OMFI lock clear, since the specification brings it back only with the
third frame after the reset. A new run, ``late_pulse``, holds one word every
cycle, stretches a pulse to 2,046 cycles with FP_WINDOW.MAX at 2,047 after a
fill of about 975, and expects the STATUS fill of the dropped entry to be over
1,000. Ports 0 to 2 start a frame apart, so each of the three table entries is
the dropped one on some port. Both runs were written into the reference model
(``model/gen_cases.py``), which regenerates ``tests/cases``.

The runs ``signoff run --only bench,coverage,mutants`` of both levels, on the
RTL of commit b397919 with these cases, gave the figures in the following
table.

===========  ================  ================  ================
Level        General           Control           Bench and coverage
===========  ================  ================  ================
vellum_mfa   27 of 30          20 of 20          16 of 16 items, lines 99.84%
mfa_port     29 of 30          17 of 20          15 of 15 items, lines 99.79%
===========  ================  ================  ================

The top's general draw differs from run 04's (27 against 28 of 30): a third
survivor, ``apb_prdata`` not cleared by the APB reset, shows old read data
after ``presetn`` until the next transfer loads it in its ``pready`` cycle.
The interface specification defines ``apb_prdata`` only in that cycle, so no
test can fail on it, and it is listed as a weakness. The other survivors are
those of section 1 that cannot reach an output.

The reference model stops the fill at 1,024 where the design counts on to
2,047, so the bench checks a fill past 1,024 only as more than 1,000.
