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
Vellum-MFA interface specification hold the plan as fixed. The top level's
clock distribution and outline were changed after RTL freeze (R-20 to R-30)
and reviewed in the same way, by a reviewer given only the requirements and
the specification.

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
     - Sign-off drop analysis at both levels, with the drop maps and the
       summed drop of both levels drawn from its output (run 28)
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
     - Flat timing across both levels (``make flat-timing``). Open on the
       routed layout of run 24 (port registers 72.8 ps from the top's mean,
       line inputs -121.5 ps at the top, run 25). Closed in run 37: flat
       timing passes, port registers 22.0 ps from the top's mean at SS and
       39.6 ps at FF, and the top signs off.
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
   * - R-20
     - The top level's stock clock tree, fed from the middle of the south
       edge, reached the partitions' clock pins at 755 to 885 ps and the
       top level's registers at 1,110 to 1,200 ps at SS. Its wire to the
       partition pins did not shrink at FF, so the partitions' registers
       stood 73 ps from the top level's mean (allowance 40), the line inputs
       needed hold buffers at the top level, and those cost 125 ps of setup
       at SS (run 25).
     - Serious
     - The trunk, taps and chains of section 5.2 of the specification, with
       the clock pin moved to the west edge at channel 3. The partition pin
       and the chain of a channel hang from one tap driver, and both later
       parts are made of cells.
     - Flat timing and the sign-off command's clock checks on the routed
       top level (run 29). Open in run 29: hold missed by 12.0 ps at FF,
       the top's port registers spread 101 ps and flat timing's port skew
       was 96.5 ps. Closed in run 37: sign-off passes at every corner (hold
       +2.4 ps at FF) and flat timing passes (22.0 ps at SS, 39.6 ps at FF;
       the flat check before run 37 left the partitions' parasitics out).
   * - R-21
     - The partition's ``tdm_*`` budget of 540 ps leaves the top level only
       the 40 ps allowance on top of its 50 ps of wire and buffer, and the
       5% derate of the unshared clock paths (about 26 to 66 ps) is in no
       share.
     - Medium
     - The partition's budgets stand, since it is signed off. The crossing
       is judged where it is built, by the top level's setup on the
       ``tdm_*`` outputs and by flat timing. Section 5.2 gives the derate
       cost per crossing.
     - Sign-off setup at the top level and flat timing (run 29: open; run
       37: both pass, ``tdm_*`` outputs met at SS)
   * - R-22
     - Section 5.3 said the line inputs pass only the port buffer inside the
       partition. With a minimum delay of -40 ps they need hold buffers there
       (about 230 ps of them at SS on ``line_data[116]``, run 13), which the
       partition's timing view carries in its setup arc.
     - Medium
     - Section 5.3 corrected. The top tree places the partition's registers
       one insertion delay after its pin, so that the view's arcs hold at the
       top level without further hold buffers there.
     - Sign-off setup and hold of ``line_*`` at the top level (run 29: open;
       runs 37 and 38: both met, setup +4.7 ps at SS and hold +2.4 ps at FF;
       run 39: setup +7.3 ps at SS and hold +8.2 ps at FF)
   * - R-23
     - The 260 and 310 ps shares of the ``sys_*``, ``cfg_*`` and north output
       budgets do not say whether the top level's clock derate on the
       channel's chain and leaf tree (about 14 ps) is inside them.
     - Medium
     - They include it. The feed registers sit in the channel beside the
       partition, and both ends are timed at the top level with derates.
     - Sign-off setup and hold at the top level (run 29: open; runs 37, 38
       and 39: both met at every corner)
   * - R-24
     - The relay hops join taps that share only the root and the run along
       channel 3, so each hop's clock paths part by about 650 ps and lose
       about 65 ps at SS, with no tap-to-tap bound stated.
     - Medium
     - Every tap's registers are set to the partitions' register arrival, so
       the taps agree to within half a chain stage at SS. The hops are
       register to register at the top level and are timed and repaired
       there.
     - Sign-off setup and hold at the top level (run 29: open; runs 37, 38
       and 39: both met at every corner)
   * - R-25
     - The plan did not say how "from the mean arrival" enters the
       constraints, or what value holds at FF. A single value would be wrong
       at one corner.
     - Medium
     - Section 5.1 states it: the SDC takes the mean arrival at the
       registers at each corner from the sign-off command's helper, and the
       handed-off SDC writes the numbers for each corner.
     - Sign-off ``sdc`` and ``constrained`` checks
   * - R-26
     - Hold at FF of the line inputs and system pulses was not budgeted, and
       the partition's 40 ps rule at FF rested on the chain following the
       partition's tree from corner to corner, which was not shown.
     - Medium
     - The FF arrivals of the built tree are given in section 5.2, and the
       rule is checked at SS and FF. The chain follows the partition's tree
       only roughly: the tree carries more wire and slows less from FF to
       SS, so the chain's stages are SLVT, which slow less than RVT ones
       (section 5.2).
     - Flat timing at SS and FF, and sign-off hold at FF (run 29: open; run
       39: flat hold +27.7 ps at SS and +10.4 ps at FF, port registers 20.2
       and 31.8 ps from the top's mean; run 41, RVT chain: port registers
       28.5 and 44.5 ps from the top's mean, open; run 42, SLVT chain: flat
       hold +32.8 ps at SS and +12.6 ps at FF, port registers 28.0 and
       34.1 ps from the top's mean, sign-off hold +14.5 ps at FF)
   * - R-27
     - Section 6.1's rule that rows under 14 um beside a macro get no tap
       would leave the 9.99 um side channels without cells, yet every top
       port gets a buffer there.
     - Medium
     - The rule is the partition's. The top level keeps rows down to 2 um
       wide with taps in its side channels, and section 6.2 says so.
     - ``check-vellum_mfa`` and the sign-off placement check
   * - R-28
     - The floorplan table, the text on the side channels and the power
       density of section 7.2 still gave the planned 207 x 880 um die.
     - Minor
     - Updated to the die of 213.516 x 894.24 um.
     - Outline goal of the locked limits (``die_area_um2``)
   * - R-29
     - The top level's relays and feeds stand in the channels, while the
       requirements place the top level's logic in the south strip.
     - Minor
     - A run of up to 850 um does not fit a cycle at SS, so each signal is
       registered in a relay halfway and in a feed beside the partition
       (run 24). Everything else of the top level stays in the strip.
     - ``check-vellum_mfa`` and sign-off placement
   * - R-30
     - The tree's figures assumed seven equal stages, though the root drives
       a 142 um run and the entry buffer three loads, and named M6 over the
       partitions, where only M7 is open.
     - Minor
     - Section 5.2 gives the built tree's stage delays, and the layers: M7
       up and down the column, M6 along the channels.
     - Tree stage report of run 26
