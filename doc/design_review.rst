.. ---------------------------------------------------------------------------
.. design_review.rst : faults found in the plan and their fixes
.. ---------------------------------------------------------------------------

========================
Vellum-MFA design review
========================

The plan of Vellum-MFA was reviewed against the requirements before design
work began, and read again once the floorplan and budgets were derived. Each
fault was shown with a concrete failing case, and the plan was fixed before any
RTL or layout script depended on it. The Vellum-MFA specification and the
Vellum-MFA interface specification hold the plan as fixed.

1. Result
=========

The faults, their severity, the fix and the test or run that covers each are
listed in the following table. A run named here is a run of the top-level
testbench, unless the entry names a check of the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - Port 3 is disabled after reset and software writes its standby map.
       The port gate stops the whole partition, so ``cfg_ack`` never returns
       and APB hangs for every port. No partition flop is clocked during
       reset, and MBIST of a disabled port never finishes.
     - Serious
     - The port gate stops only the data path. Configuration, registers,
       maps, alarms and MBIST run from the ungated root behind their own
       gates. Reset and MBIST force the port gate open.
     - ``port_enable`` and ``mbist`` runs, and the four-state reset
       simulation with every port disabled (``make xprop-reset``)
   * - R-2
     - A port is disabled in mid-frame. Its outputs freeze, with
       ``tdm_valid`` at 1 in 73% of cases, and the switch takes one word
       again and again. On enable, stale words leave first and the port
       runs out of step with the others.
     - Serious
     - On disable the data path is held in reset for 8 cycles with the gate
       open before it closes. On enable it leaves reset at the next system
       frame pulse.
     - ``port_enable`` run: every port disabled and enabled in mid-traffic,
       outputs and alignment with the other ports checked
   * - R-3
     - Registers gated by valid see no edge while reset holds valid low, so
       after a reset in mid-traffic the write pointer and the frame-start
       table keep their old values.
     - Serious
     - Every gate's enable includes the reset, and the core reset lasts at
       least 16 cycles. Only data registers without a reset are gated by
       valid alone.
     - ``core_reset`` run, and the four-state reset simulation
   * - R-4
     - SRAMs start with random contents. A random accepted MSI raises a
       mismatch alarm for about a million cycles, and after a core reset a
       justification value is accepted without persistence.
     - Serious
     - A valid bit per SRAM entry in flops, cleared by reset. An entry whose
       bit is clear reads as its reset value.
     - Sign-off gate-level runs from random and all-ones starts, and the
       ``core_reset`` run, which reads every slot's state as zero after a
       reset in mid-traffic
   * - R-5
     - A framer that sends each 239-word row back to back and then idles is
       65 words off its mean rate. With 68 words of margin the write
       overwrites 31 unread words, or the read overtakes the write by 31.
     - Serious
     - The line is bounded to 16 words of deviation from its mean rate, with
       guards at both ends of the fill (R-16). Beyond the bound, a meeting of
       read and write marks the rest of the frame invalid and raises an
       alarm.
     - ``slip`` run: lines at the bound raise no alarm. One word beyond the
       bound cannot meet, by the guards' own margin, so the meeting cases are
       a 60-word stall and a 70-word burst, which raise ``UNDERRUN`` and
       ``OVERRUN``
   * - R-6
     - After a loss and regain of frame lock the new frame starts in the bank
       of the last word read. The held write loses its next cycle to the
       read, and one word of the first good frame is lost.
     - Serious
     - The held word is written at the first cycle in which its bank is not
       read, within two cycles, and the next write to that bank comes at
       least four words later.
     - ``reframe`` run at one word every cycle, four fills a word apart in
       each group of ports, so one of each four is a multiple of 4
   * - R-7
     - The justification control is complete only near line word 480. Sent
       with ``tdm_sof`` at a fill of 300 it is 245 cycles late, and at high
       fills a single register is overwritten before it is read.
     - Serious
     - The decoded value is kept in the frame's entry of a three-entry table
       and leaves with read word 717, which comes after the decode at every
       allowed fill.
     - ``jc_swap`` run, fills from 39 to 995 words
   * - R-8
     - A map swap at a fill of 600 books a frame's justification to
       tributary 3 on the old map while its lanes leave tagged tributary 9 on
       the new one.
     - Serious
     - The decoder keeps its history by slot, and the read side maps slot to
       tributary with the active map on the cycle of the lanes.
     - ``jc_swap`` and ``workload`` runs, a swap moving a slot between
       tributaries at two fills
   * - R-9
     - At the mean ODU4 rate word 955 is read in cycle 1,313, the cycle of the
       next frame's word 0 whenever the system frame is 1,313 cycles long.
     - Serious
     - The read rate is at least 955 / 1,312 = 0.727896 words per cycle, and
       the cadence stops after 956 words until the next pulse.
     - ``workload`` run with 1,313- and 1,314-cycle frames
   * - R-10
     - At 1.15 to 1.37 W/mm2 a 50 um bump mesh fed at one point under each
       bump is estimated to drop 2.0 to 2.3% at the top level, over the
       1.6% then allotted to it. Alternating rails double the area each bump
       serves.
     - Serious
     - Feed points along the M9 straps under each pad, M8 and M9 straps sized
       for 71 um between bumps of one rail, and the drop split 0.4% in a
       partition and 2.0% at the top level.
     - Sign-off drop analysis at both levels, IR map from the power_loads run
   * - R-11
     - Two banks turned on each long edge take 168 of the partition's 197 um,
       not the east three quarters (148 um), so a script to the stated figure
       overlaps the macros.
     - Serious as written
     - Replaced by the upright floorplan of R-15, in which the four banks take
       66.9 um of the width.
     - Floorplan check in CI (macro placement, orientation, keep-outs)
   * - R-12
     - On a turned bank the M4 supply stripes run north to south, parallel to
       M5, so M5 straps cannot connect to them.
     - Minor
     - Replaced by R-15. On upright banks the stripes run east to west and
       the M5 straps cross them.
     - Unconnected-supply check in CI, sign-off grid and macro checks
   * - R-13
     - OMFI is carried in word 717, so at fills below 717 a frame's read
       starts before its OMFI has arrived.
     - Minor
     - The table entry takes the OMFI predicted by multiframe lock, which is
       checked against the byte when it arrives.
     - ``lof_lom`` run
   * - R-14
     - Hold buffers on the 698 SRAM inputs, repair and scan add 15 to 25%
       (estimate) between synthesis and placement, so a size set on the
       synthesized count misses the target.
     - Minor
     - Cells are counted as placed, after placement and repair and before
       the clock tree, and ``TRIBUTARIES`` is set on that count.
     - Cell count recorded at the first placement
   * - R-15
     - The plan turned the SRAMs by 90 degrees. In this FinFET kit all gates
       and fins run in one direction, so a turned macro cannot be
       manufactured. Placement and timing pass on the abstract, which allows
       the turn, so the fault would reach the GDS.
     - Serious
     - Only R0, R180, MX and MY are used, and the placement script refuses
       any other orientation. The banks stand upright in facing pairs, and M5
       straps cross their M4 supply pins.
     - Floorplan check in CI (macro orientation)
   * - R-16
     - Guards of 34 words put the insert and delete thresholds exactly one
       frame (956 words) apart. A line locked to the system rate near a
       threshold slips continuously within its 16-word deviation (fill 33,
       insert, 997, delete, 41, and so on).
     - Serious
     - Guards of 24 words, so the thresholds are 976 words apart with 20
       words of hysteresis.
     - ``slip`` run: a locked line at the bound below the insert guard and
       one above the delete guard each slip once and then not again
   * - R-17
     - The partition's port budgets left no time for the top level's clock
       tree. An east budget of 500 ps left the partition
       889 - 27 - 500 = 362 ps, exactly what the top level left it, so the
       clock had to reach both levels' registers at the same instant. Line
       inputs with a minimum delay of 0 ps fail hold when the partition's
       clock arrives later.
     - Serious
     - A 40 ps allowance in the partition's budgets (``tdm_*`` output max
       540 ps, minimum delays -40 ps), and a top clock tree that reaches the
       partition registers within 40 ps of the top level's own, balanced with
       the partition's insertion delay from its timing view.
     - Flat timing across both levels (``make flat-timing``). Open: on the
       routed layout of run 24 the partitions' port registers stand 72.8 ps
       from the top's mean clock arrival, and the line inputs miss setup by
       121.5 ps at the top level (run 25).
   * - R-18
     - Each port's maps were swapped by its own APB write. A multiframe pulse
       between two writes leaves the ports on different maps for 80 frames.
     - Serious
     - One SWAP_REQ register at the top level, sent as ``sys_swap`` with
       ``sys_mfp`` through the same pipeline of equal depth to every
       partition. A partition swaps only on ``sys_mfp`` with ``sys_swap``.
     - ``workload`` run, maps swapping through SWAP_REQ on all eight ports
   * - R-19
     - A 16-cycle core reset lasts 14.2 ns and ends before the APB side, on
       a 10 ns clock behind a two-stage synchronizer, can withdraw its
       request. A write answered with ``apb_pslverr`` can then still take
       effect.
     - Serious
     - After a core reset the core side ignores requests until it has seen
       the request low, and its reset flag holds until the APB side
       acknowledges it. Every access that overlaps the reset ends with
       ``apb_pslverr`` and no effect.
     - ``core_reset`` run with a write pending across a 16-cycle core reset
