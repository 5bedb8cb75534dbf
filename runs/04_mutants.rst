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

3. SRAM enables and the last survivors
======================================

No test checked that an SRAM is enabled only for a valid word and never in
idle, and bank 3's write enable held at 1 survived because the kit's SRAM model
returns the old word on a write. A second bench, ``vellum_mfa_sram_tb``, now
runs the main bench with probes bound to the two SRAM models and to
``mfa_port``, and matches every access of the six SRAMs of each port against
the access that the Vellum-MFA specification and its interface specification
call for. The probes bind by module, because the instance names differ between
the RTL (``g_port[0].u_port.u_frame_buffer.u_bank3.u_ram``), the partition's
netlist (``\u_frame_buffer.u_bank3.u_ram``) and the top's
(``\g_port[0].u_port``).

The sign-off command refuses a bind in the main bench
(``bench/inside``) and more than 12 runs there, so the SRAM bench stands in
``[[extra_bench]]`` of the partition's configuration, with its runs in
``tb/sram_runs.txt``. The top's mutant runs flatten the partitions, which
leaves the partition probe nothing to bind to: a top run with the SRAM bench
stopped before its first mutant on ``port 0: 0 probes on the partition,
expected 1``. The top's configuration therefore does not carry it. The rules
are in the following table.

==================  ==========================================================
Access              Allowed when
==================  ==========================================================
Bank write          Its word is a line word taken in the last 16 cycles and
                    not yet written, at the buffer address that follows the
                    words written before it
Bank read           Exactly one read, 3 cycles before each data word at the
                    east port, returning that word. Invalid and inserted
                    words have none
Slot state SRAM     One read and one write at slot MFAS - 2 within 40 cycles
                    of word 717, a SLOT_STATE read during its transfer, or
                    the tributary sweep
JC history SRAM     One read and one write at the predicted OMFI within 40
                    cycles of word 478, or a JC_STATE read during its transfer
Any SRAM            From 2 to 2,564 cycles after ``mbist_start`` at the
                    partition (MBIST)
No SRAM             From 3 cycles after ``port_en`` falls, 8 cycles after
                    ``core_rst_n`` falls, or the start of MBIST, until the
                    data path is released at a pulse, and in the idle window
                    of the ``power`` run
==================  ==========================================================

The first version failed every run on the RTL, on reads of the slot state SRAM
in slot order after each swap, reset and MBIST. These are the tributary sweep
that refreshes TRIB_STATUS from the accepted MSIs, which section 3 of the
Vellum-MFA specification did not list. That section now lists it, and the
bench allows the sweep as slots 0 to 79 in order, restarted at 0 after an
update, a swap, a reset or MBIST. Note that a map swap with no port enabled
starts a sweep of 80 reads in every port. The ``power`` run has no swap in its
idle window, so it shows no SRAM enabled there.

The check was seen to fail on bad input. A copy of the SRAM bench that forces
the chip enable of port 2's bank 1 high for three cycles at cycle 3,000 of the
``power`` run, in the idle window, failed at once::

    [3001] port 2: bank 1 written in the idle window

With bank 3's write enable tied to 1 in a copy of the RTL, ``peak`` failed at
the first read of bank 3 (in an earlier form of the check, inside the main
bench)::

    [1967] port 0: bank 3 written at row 0 with a word that is not a line word waiting to be written

3.1 Survivors
-------------

The survivors of the runs before this change, and the answer to each, are
given in the following table.

==========  ===============================================  ===================================
Level       Survivor                                         Answer
==========  ===============================================  ===================================
mfa_port    0: a held write not dropped by the data path     New run ``sram_enables``: every
            reset                                            port disabled six times at one word
                                                             a cycle, no bank access from 3
                                                             cycles after ``port_en`` falls
mfa_port    99: bank 3 write enable stuck at 1               SRAM bench, every run with bank
                                                             traffic
mfa_port    101: the port reset register stuck at 0          No test at the ports (below)
mfa_port    110: the decoder's copy of the OMFI prediction   No test at the ports (below)
            taken every word but the first
vellum_mfa  6: port 1's enable state reset to running        No test at the ports (below)
vellum_mfa  17: the MBIST sequencer's gate enabled out of    No test at the ports (below)
            reset instead of in it
vellum_mfa  20: ``apb_prdata`` not cleared by the APB reset  ``apb_reset`` run: a second APB
                                                             reset after a read of TOP_ID, with
                                                             ``apb_prdata`` checked in the reset
==========  ===============================================  ===================================

For mutant 0, the partition's data path enters reset 2 cycles after
``port_en`` falls at the partition (Vellum-MFA interface specification,
section 6.1), and
a write that meets a read in that cycle is loaded into the holding register
only if the reset does not clear it. Such a write then reaches the bank one
cycle later, inside the reset. A first ``sram_enables`` run, with three
disables at ODU4 rate, failed with the mutant written into a copy of the RTL,
but the sign-off run of the mutant passed it (29 of 30 and 18 of 20 caught).
Such a meet is rare at ODU4 rate, so the run now carries every line at one
word a cycle with fills of 400 to 407 words. In two ports the write then meets
a read in the same bank in every cycle, and all ports are disabled six times
at offsets that move that bank. With the mutant on one bank at a time, in a
copy of the RTL, the run failed for each of the four banks, first at::

    [4204] port 1: bank 3 written while the data path is in reset

For mutant 20, the Vellum-MFA interface specification defined ``apb_prdata``
only in the ``apb_pready`` cycle. Its section 10.3 now says that ``apb_prdata`` and ``apb_pslverr`` are
0 from the second rising edge of ``pclk`` in an APB reset, which is what the
RTL does, and the bench checks this in every APB reset. The mutant shows only
when the bridge's last read data is not 0, so the ``apb_reset`` run reads
TOP_ID and then cuts a write with an APB reset before the core side takes it.
Only some phases of ``pclk`` cut the write in time. Of the offsets tried from
the read's slot (APB_SPAN), 0, 1, 2 and 10 cycles failed with the mutant and 4,
6 and 8 did not, so the reset is placed 1 cycle past it::

    [14999] apb_prdata 0x564d4641 pslverr 0 in the APB reset

The four that remain cannot be told apart at the ports, for these reasons.

* 101: ``port_en`` at a partition falls one cycle after its ``core_rst_n``,
  because PORT_EN is reset with the core domain and both reach the partition
  through pipelines of equal depth. Without the register the enable sequence
  puts the data path into reset in the same cycle, through PORT_HOLD, and
  reaches PORT_OFF within 8 cycles, inside the 16-cycle reset. A simulation of
  the ``core_reset`` run with the mutant gave ``tdm_valid`` the same value in
  every cycle. Only the port gate differs, closing one cycle earlier at the
  end of the reset while the data path is still in reset. A bench of the
  partition alone could hold ``port_en`` high through a core reset, but the
  partition is verified only through the top.
* 110: the tracker changes its prediction only at a frame start, in the cycle
  in which ``word_first`` rises. The mutant copies it one cycle later, and the
  copy is used only with word 478, at least 478 words after the start, when
  both copies hold the same value.
* 6: port 1's enable state is PORT_RUN instead of PORT_OFF while the core
  reset holds it, and it then passes through PORT_HOLD to PORT_OFF. The data
  path stays in reset throughout, since its reset includes the core reset and
  any state but PORT_RUN. Only STATUS[3] differs, until one cycle after the
  partition leaves reset. No read completes then: a transfer that overlaps
  the reset ends with ``apb_pslverr`` and read data 0, and the first that
  completes normally begins at the sixth rising ``pclk`` edge after
  ``core_rst_n`` rises, about 50 core cycles after STATUS[3] agrees again.
* 17: the sequencer's registers load the same values in both versions in
  every cycle outside a core reset, because they are clocked only when a
  load would change them. In a core reset the mutant keeps MBIST_STATUS for
  the few cycles until the partitions' done and fail bits arrive cleared,
  and no read completes during a core reset. The gate is open for longer,
  which changes power only. The chains are stitched in the layout, so in RTL
  no capture test at the scan ports reaches the difference either.

3.2 Figures
-----------

The runs below were made on the RTL of commit 41b121b with the locked limits
refreshed, before and after the changes::

    signoff run signoff/mfa_port.toml -j 2 --only lock,design,bench,coverage,mutants --out build/signoff/port_mut
    signoff run signoff/vellum_mfa.toml -j 2 --only lock,design,bench,coverage,mutants --out build/signoff/top_mut

The runs after the changes used the same commands with the folders
``port_mut_after`` and ``top_mut_after``. They gave the figures in the
following table.

===========  ================  ================  ================  ==============
Level        General (bar 26)  Control (bar 14)  Coverage, lines   Time
===========  ================  ================  ================  ==============
mfa_port     29 of 30          17 of 20          99.79%            18 minutes
  after      30 of 30          18 of 20          99.79%            21 minutes
vellum_mfa   27 of 30          20 of 20          99.84%            28 minutes
  after      28 of 30          20 of 20          99.84%            26 minutes
===========  ================  ================  ================  ==============

The sign-off runs caught mutant 0 in the SRAM bench's ``sram_enables`` run,
mutant 99 in its ``peak`` run and mutant 20 in ``apb_reset``. The survivors
left are 101 and 110 in the partition and 6 and 17 at the top, as argued
above. Coverage is unchanged, and the notes of the partition's run give 96.7%
and 85.0% for the main bench alone, which is what binds at a release.

Every run of both benches passed in Verilator (``make bench-verilator``) and in
the four-state simulator (``make bench-sim``). On the netlists, the new target
``make sram-enables-netlist`` ran the SRAM bench's ``power`` and
``sram_enables`` runs in the four-state simulator on the top's final netlist
of run 25 with the partition's final netlist, from X, and both passed::

    latency_netlist vellum_mfa: PASS  testbench +test=power PASS in 7 s; ... SRAM enables: 18128 bank writes,
      17322 bank reads, 1184 slot state (1184 in sweeps) and 26 JC history accesses, 0 in MBIST
    latency_netlist vellum_mfa: PASS  testbench +test=sram_enables PASS in 14 s; ... SRAM enables: 78854 bank
      writes, 55880 bank reads, 1840 slot state (1824 in sweeps) and 0 JC history accesses, 0 in MBIST

The main bench's ``apb_reset`` run, with its second APB reset, passed on the
same netlists through the same script, run by hand. The earlier form of the
check also passed ``power`` and ``peak`` in Verilator on both netlists as the
sign-off command flattens them (the partition's, and the top's with RTL
partitions) from a random start, and the first ``sram_enables`` on the
partition's.

3.3 Not checked
---------------

* The sign-off command runs the SRAM bench in coverage and mutants of the
  partition only, not in its bench check, at the top or on the netlists.
  ``make sram-enables-netlist`` covers the netlists with two runs, and the
  SRAM bench's other runs were not run on them.
* The bench checks that every access is one that the specification calls
  for, not that every such access is made. A missing write shows only as wrong
  data at the east port.
* No cycle is given for a partition's data path to enter reset after
  ``core_rst_n`` falls, so the bench allows 8 cycles.
* A sweep is allowed after every update, not only after one that changes a
  mismatch flag, because the flag is not visible at the ports.
* ``make latency-netlist``, ``make power-loads`` and the sign-off gatesim
  check were not run again after the change to the ``apb_reset`` run.
