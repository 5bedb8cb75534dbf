.. ---------------------------------------------------------------------------
.. specification.rst : structure, clocking, budgets and floorplan
.. ---------------------------------------------------------------------------

========================
Vellum-MFA specification
========================

Vellum-MFA is the ODU4 multiframe aligner and tributary slot tagger of the OTN
switch line chip. It takes 128-bit ODU4 words from the framers of eight 100G
line ports, aligns each port to the system frame, and passes the words to the
TDM slot switch with a slot, a tributary and a byte class for every byte. Each
line port is one hardened partition (``mfa_port``), placed eight times in one
column. The top level (``vellum_mfa``) adds the APB3 slave, the system frame
and multiframe timing, configuration and alarm distribution, the MBIST
sequencer and test access. A 1.6T line chip carries two of these macros.

The design is implemented in ASAP7 and closed at 1.125 GHz at the SS corner
(0.63 V, 100 C). Ports, registers and behaviour are given in the Vellum-MFA
interface specification, which this document does not repeat. Figures marked
as estimates are planning values. Measured figures are entered later with the
name of the run that produced them.

1. Design
=========

1.1 Partition
-------------

A partition takes at most one word per cycle on its west edge, with valid and
start-of-frame and no backpressure, and delivers at most one aligned word per
cycle on its east edge. ODU4 fills 956 of every 1,313.65 cycles on average
(0.728 of cycles). Its units are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - Unit
     - Function
     - Storage
   * - West port registers
     - Register ``line_data``, ``line_valid`` and ``line_sof`` at the edge
     - Flops
   * - Frame tracker
     - Word position from start-of-frame, frame lock, MFAS and OMFI capture,
       multiframe lock and the OMFI prediction
     - Flops
   * - Slot checker
     - Accepts the MSI of each slot from the PSI and checks it against the
       active map and across the slots of each tributary
     - 128x64 SRAM (slot state)
   * - Overhead decoder
     - Decodes and CRC-checks the justification control of the slot given by
       OMFI, once per frame, with persistence
     - 128x64 SRAM (history by slot)
   * - Frame buffer
     - 1,024 words written at line phase and read at system phase, one holding
       register per bank, and a table of the last three frame starts
     - Four 256x128 SRAMs, flops
   * - Read side
     - Cadence from the system frame pulse and the configured rate, frame
       choice and slips, bank multiplexer
     - Flops
   * - Slot tagger
     - Slot, class and tributary of each of the 16 byte lanes, and the
       justification sideband with read word 717
     - Active and standby maps in flops
   * - East port registers
     - Register every ``tdm_*`` output at the edge
     - Flops
   * - Port registers
     - Configuration bus, status, alarms and counters
     - Flops
   * - MBIST controller
     - March C- test of the six SRAMs through their wrappers
     - Flops

1.2 Top level
-------------

The units of the top level are listed in the following table. They sit in a
strip along the south edge, except the last register of each distribution
pipeline, which is placed in the channel beside its partition.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Function
   * - APB bridge
     - APB3 slave on ``pclk``, with a request and acknowledge handshake into
       the ``core_clk`` domain through two-stage synchronizers each way
   * - System timing
     - Input registers of ``sys_fp`` and ``sys_mfp``, the flywheel, the
       multiframe count and the map swap request (SWAP_REQ)
   * - Distribution
     - Pipelines of equal depth to every partition for the system pulses,
       ``sys_swap``, reset, ``port_en``, configuration requests and MBIST
       start, and collection of read data, alarms and MBIST results
   * - Interrupt
     - IRQ_STATUS, IRQ_MASK and ``irq``
   * - MBIST sequencer
     - Starts the partitions' controllers and gathers done and fail
   * - Reset synchronizers
     - ``core_rst_n`` into ``core_clk`` and ``presetn`` into ``pclk``
   * - Test access
     - ``test_mode``, ``scan_en`` and the 137 scan chains of both levels

The planned size is 23,000 cells and six SRAMs a partition and 14,000 cells
for the top level, about 198,000 cells and 48 SRAMs in all (section 9).

2. Clocks, modes and resets
===========================

2.1 Clocks and modes
--------------------

``core_clk`` is the only clock inside a partition. ``pclk`` exists only at the
top level and is asynchronous to ``core_clk``. The clocks are given in the
following table. Uncertainty is 27 ps for setup and 8 ps for hold on every
clock, and a derate of 5% applies to cells and nets.

==========  ========  ================  ==================================
Clock       Mode      Period            Source
==========  ========  ================  ==================================
core_clk    func      0.8889 ns         Chip core clock, 1.125 GHz
core_clk    shift     10 ns             Tester
core_clk    capture   10 ns             Tester
pclk        all       10 ns             APB clock, 100 MHz
==========  ========  ================  ==================================

The modes are set by case analysis on ``test_mode`` and ``scan_en`` as in the
following table. There is no on-chip clock controller, so the tester supplies
every clock in both test modes.

==========  =============  ===========
Mode        ``test_mode``  ``scan_en``
==========  =============  ===========
func        0              0
shift       1              1
capture     1              0
==========  =============  ===========

2.2 Resets
----------

Every register resets synchronously, because the kit's scan flops have no
asynchronous reset. The two reset synchronizers at the top level are the only
registers with an asynchronous reset. The synchronized core reset reaches all
eight partitions through pipelines of equal depth, so all ports leave reset in
the same cycle. The core reset must be held for at least 16 cycles, which
covers the distribution and the clock gate enable pipelines.

The slot state and justification history are kept in SRAMs, which have no
reset. Each entry has a valid bit in flops, cleared by reset and by MBIST, and
an entry whose bit is clear reads as its reset value.

A reset of one domain leaves the other running. While the core domain is in
reset, line input is discarded and every APB transfer that overlaps the reset
ends with ``apb_pslverr`` and no effect. After a core reset the core side of
the bridge takes no request until it has seen the request line low, and its
reset flag stays set until the APB side has acknowledged it, so that a request
left over from before the reset is never carried out. While ``presetn`` is
asserted, the core domain keeps its configuration and traffic (Vellum-MFA
interface specification, sections 6 and 10).

3. Clock gating
===============

Each partition's clock enters on its north edge. The port gate is a clock gate
at the root of the data path's tree. It stops the line side, the frame buffer
control, the read pipeline, the slot tagger and the east port registers of a
disabled port. Every other group hangs from the ungated root behind its own
gate, so a disabled port can still be configured, read, reset and tested. The
branches are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Branch
     - Registers
     - Gate enable
   * - Port gate
     - Line side, frame buffer control, read pipeline, slot tagger, east port
       registers
     - ``port_en`` or the disable sequence, reset or MBIST
   * - Configuration
     - Configuration interface and port registers
     - Request pending or register update
   * - Slot maps
     - Standby map, active map
     - Write strobe, map swap
   * - Alarms
     - Alarm and counter logic
     - Event or clear
   * - MBIST
     - MBIST controller
     - Test running or start
   * - SRAMs
     - One gate for each SRAM
     - Access enable of that SRAM
   * - Ungated
     - Gate enable registers, reset and pulse pipeline registers
     - None

The enable of the port gate comes from a flop on the ungated root branch,
placed next to the gate, so the late enable of a root gate is a short local
path. Reset and MBIST force the port gate open. Below the gates, register
groups are gated again by their own enables (valid word, write strobe, cadence
read). Every gate's enable includes the reset, so every register with a reset
sees clock edges while the reset is asserted. Data registers without a reset
may be gated by valid alone. Every gate's test enable is ``scan_en``, so all
gates are open in shift. In capture the gates follow their functional enables,
which the scan flops control, so the enable logic is tested and its paths are
timed in capture mode. No cell of either level reads ``test_mode``. It is held
by the tester and selects the test modes for case analysis (section 2.1).

At least 90% of the flops of each level are gated. An SRAM is enabled only for
a valid word and is never enabled in idle. A bank is written for each word
taken with frame lock and read for each cadence word of a frame that holds
data. Inserted and invalid words read nothing. The two 128x64 SRAMs are
accessed for the once-a-frame update, a register read or MBIST. Their gates,
like those of the banks, hang from the root, so a disabled port still answers
SLOT_STATE and JC_STATE reads. The slot state SRAM is also read by the
tributary sweep, which refreshes TRIB_STATUS. The sweep steps through slots 0
to 79 after an update that changes a slot's mismatch flag or accepted MSI, a
map swap, a reset or MBIST, and starts again at slot 0 on a new change. It
reads the accepted MSI of a slot only when the slot mismatches and its entry
is valid, and only in a sweep that follows an update. A sweep that follows a
map swap alone takes the tributaries of the accepted MSIs from the last such
sweep, so it reads nothing. Every sweep read therefore follows an MSI update,
which only a valid word makes.

A port is disabled and enabled in sequence. On disable the data path is held in
reset for 8 cycles with the gate open, and then the gate closes. On enable the
gate opens with the data path in reset, and the reset is released at the next
system frame pulse, so the port rejoins in step with the other ports.

4. Data path
============

4.1 Line side and frame buffer
------------------------------

The west port registers feed the frame tracker, which feeds a write staging
register next to the banks. The slot checker and the overhead decoder take
their overhead bytes from the tracker's stage and run one SRAM read and one
write per frame. The decoder keeps its history by tributary slot, so the line
side needs no slot map.

The frame buffer is a circular buffer of 1,024 words over four banks,
interleaved by the two low address bits. It holds one 956-word frame and 68
words of margin. Reads have priority. A write that meets a read in its bank
waits in that bank's holding register and is written at the next cycle in
which the bank is not read, within two cycles. The table of frame starts holds,
for the last three frames, the buffer address of word 0, the MFAS, the
predicted OMFI and the decoded justification control.

4.2 Slips
---------

At each system frame pulse the read side takes the oldest unread frame and
checks its fill. A fill under 24 words inserts an invalid frame and a fill over
1,000 words deletes one frame (Vellum-MFA interface specification,
section 4.4). The line's valid pattern stays within 16 words of
its mean rate over any window, so over one frame a line locked to the system
rate writes between 940 and 972 words. The two thresholds are 976 words apart,
one frame and 20 words of hysteresis, so a slip is never followed by the
opposite slip. After an insert at a fill of 23 the next fill is at most
23 + 956 + 16 = 995, under 1,000. After a delete at a fill of 1,001 the next
fill is at least 1,001 - 956 - 16 = 29, over 24.

4.3 Read pipeline and latency
-----------------------------

The read side reads at a cadence made in each partition from the system frame
pulse and RATE, so every port produces the same cadence. The cadence stops
after 956 words and waits for the next pulse. For the 1,313- and 1,314-cycle
frames of the ODU4 rate, word 955 must be read by cycle 1,312, so the rate
must be at least 955 / 1,312 = 0.727896 words per cycle. The reset value of
RATE.FRACTION, 47,704 / 65,536 = 0.727905, meets it. With RATE.FULL set a word
is read every cycle (a 956-cycle system frame).

The slot and class of each lane depend only on the read position, and the
tributary comes from the active map, so the tag pipeline runs beside the SRAM
read and meets the data at the last stage. The stages are given in the
following table. The latency from ``sys_fp`` at the partition port to the first
word at the east port register is 6 cycles, against a limit of 8, and is the
same in all eight partitions.

=====  ========================================  ==============================
Stage  Read data                                 Tags
=====  ========================================  ==============================
1      ``sys_fp`` port register                  
2      Cadence, read pointer, slip decision      Position of the word
3      Bank address and chip enable registers    Slot and class of each lane
4      SRAM read (macro output)                  Map lookup, first half
5      Bank multiplexer register                 Map lookup, second half
6      East port register                        Merge with the data
=====  ========================================  ==============================

The top level passes ``sys_fp`` to the partitions in 4 cycles, through the
registers in the following table. From ``sys_fp`` at the top's pin to
``tdm_sof`` at the top's east pins the latency is therefore 10 cycles. The
partitions' east port registers drive the top's east pins through wire and a
port buffer only.

======  ======================================================
Cycle   Signal or register
======  ======================================================
n       ``sys_fp`` at the top level's south pin
n + 1   Input register in the south strip
n + 2   Flywheel output register
n + 3   Distribution register in the south strip
n + 4   Last distribution register, in the channel beside the
        partition, drives the partition's ``sys_fp``
n + 10  ``tdm_sof`` at the top level's east pins
======  ======================================================

4.4 Map swaps and justification
-------------------------------

Map swaps are requested once for the whole macro. A write of 1 to SWAP_REQ
sends ``sys_swap`` with the next multiframe pulse through the same pipeline as
``sys_mfp``, and a partition copies its standby map to the active map only on
``sys_mfp`` with ``sys_swap``. All eight ports therefore swap at the same pulse.
The read side maps slot to tributary with the active map on the cycle of the
lanes, so a swap never splits a frame between two maps.

The justification control of a frame is decoded near line word 480, after the
third JC byte. It is stored with the frame's table entry and leaves on the
east port as a sideband with read word 717 (the first word of row 4), which
comes after the decode for every allowed fill.

5. Timing budgets
=================

5.1 Top level
-------------

The top level's port budgets are set by the line chip, in func mode. All
inputs are driven by ``BUFx4_ASAP7_75t_R``, all outputs load 10 fF, and
minimum delays are 0 ps. Port delays count from the mean clock arrival at the
registers at each corner. The SDC takes that arrival from the sign-off
command's helper once the tree is built, and the handed-off SDC writes it as
a number for each corner. The following table gives each budget and the time it
leaves inside the top level, from a period of 889 ps and 27 ps of setup
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 36 14 12 38

   * - Ports
     - Max (ps)
     - Min (ps)
     - Left inside (ps)
   * - ``line_*`` in
     - 400
     - 0
     - 889 - 27 - 400 = 462
   * - ``sys_fp``, ``sys_mfp`` in
     - 480
     - 0
     - 889 - 27 - 480 = 382
   * - ``tdm_*`` out
     - 450
     - 0
     - 889 - 27 - 450 = 412
   * - ``apb_*`` in and out, on ``pclk``
     - 4,000
     - 0
     - 10,000 - 27 - 4,000 = 5,973
   * - Every other port, and every port in shift and capture
     - 50% of the period
     - 0
     - 889 - 27 - 444 = 418 in func, 10,000 - 27 - 5,000 = 4,973 in the
       test modes

5.2 Top clock tree
------------------

The top level's clock tree must bring ``core_clk`` to every partition register
within 40 ps of its arrival at the top level's own registers, at the slow and
the fast corner. The partition's budgets carry this 40 ps as an allowance.
Without it the partition's east budget would be 450 + 50 = 500 ps, leaving it
889 - 27 - 500 = 362 ps, exactly what the top level leaves it (412 - 50). No
difference in clock arrival could then be absorbed, and line inputs with a
minimum delay of 0 ps would fail hold whenever the partition's clock arrives
after the top level's.

The tree is built by script, not by the tree builder, down to one tap for each
channel and two for the strip. The clock enters on the west edge at the middle
of the column (channel 3, between ports 3 and 4). A run along channel 3 reaches
the trunk, which lies over the partitions' clock pins (131.6 um from each
partition's west edge) and climbs on M7 to channel 7 and descends to channel
0, with one buffer in each channel. Each channel's tap makes up the trunk
stages that lie below the deepest tap with stages of its own, each driving one
hop of wire along its channel on M6, so that every tap sees the same cells and
about the same wire. The tap driver feeds the partition's clock pin and a
delay chain. The chain's output is the root of the leaf trees of the channel's
feed and relay registers, which are the only part that the tree builder
builds. The strip's registers spread over the die's width behind clock gates
of up to 45 registers, so each half of the strip has a tap of its own. The
trunk goes on one hop below channel 0 to a node in the strip, and each half's
tap driver and chain hang from that node as a channel's do. Every clock cell
that the script places in the strip or a channel joins the placement group
of the box it stands in, since legalization keeps cells of no group out of
the groups' boxes: before that rule the strip's clock cells stood outside
the strip, 100 um from their registers, and the strip lagged the partitions
by about 150 ps (run 31).

Once the leaf trees are built, four steps set the arrivals, each on the wires
estimated from the placement and again on global routes:

#. A tap whose partition pin is later than the median pin by more than half
   a make-up stage loses a make-up stage.
#. Pins then get trim stages (``BUFx8_ASAP7_75t_R``) in front of them, or
   lose them, until they are within half a stage of the median pin.
#. In each tap, every clock gate, and every ungated register, whose registers
   arrive early on the tap's median gate gets chain stages in front of its
   clock pin.
#. Each chain is lengthened or shortened a stage at a time until the tap's
   registers arrive within half a stage of the partitions' registers, that is
   the mean of the partition pin arrivals plus the insertion delay from the
   partition's own timing view, at SS.

The following table gives the main sizes of the tree, from the repair
round's timing of the routed layout of run 42 on its last OpenRCX
extraction, at SS.

======================================================  ==========================
Item                                                    Value
======================================================  ==========================
Trunk, make-up and tap cell                             ``BUFx16f_ASAP7_75t_R``
Trunk hop, one partition and one channel                108 um, M7 up and down,
                                                        M6 along the channels
Stages from the pin to a partition's clock pin          7 (root, run, 4, tap)
Trunk stage at SS, with its hop                         62 to 68 ps
Partition clock pin arrival at SS                       419 to 447 ps
Partition insertion delay at SS (its view)              290 to 293 ps
Top register arrival at SS, mean (range)                705 (631 to 758) ps
Partitions' registers from the top's mean at SS         +3.9 to +35.2 ps
Chain cell and stage at SS                              ``BUFx2_ASAP7_75t_SL``,
                                                        17 to 23 ps; 3 to 9
                                                        stages a tap
Stages in front of clock gates and registers            230
Trim cell at a partition pin                            ``BUFx8_ASAP7_75t_R``,
                                                        ports 2 and 3
Line stage at a partition pin (section 5.6)             none
======================================================  ==========================

The 5% derates apply to the parts of two clock paths that are not shared.
A crossing between a channel's registers and its partition shares the path up
to the tap driver, so that only the chain and leaf tree on one side and the
partition's own tree on the other are derated, about 280 ps each at SS. Each
such crossing loses 0.05 x (280 + 280) = 28 ps of setup at SS. A line input
counts from the top level's mean arrival, which sign-off takes at one
register whose clock path shares nothing with the capture clock but the
root, so it loses 0.05 x (703 + 440) = 57 ps (run 37); with the two extra make-up
stages of run 33 (mean 802 ps) it lost 67 ps, and the line inputs missed
setup at SS by up to 22 ps. The stock tree of the earlier layouts had its
partition pins at 755 to 885 ps and the top level's registers at 1,110 to
1,200 ps, and lost about 93 ps there.

A partition's own tree and the chain are both made mostly of cells, so their
delays follow each other from corner to corner, but not exactly: the
partition's tree carries more wire, whose delay is the same at every corner,
so it slows less from FF to SS than a chain of gates does. The chain's
stages are SLVT, which keep 0.62 of their SS delay at FF, against 0.56 for
RVT stages (the libraries' tables at their least load), so that chains tuned
to the partitions at SS also keep the top's registers near the partitions'
at FF. Flat timing (section 5.3) reads the partitions' port registers
within 28.0 ps of the top's mean arrival at SS and 34.1 ps at FF (run 42).
Wire from the root to the partition pins that did not shrink at the fast
corner would leave the line inputs needing hold buffers at the top level,
which then cost their setup at SS; the trunk is made of stages for that
reason.

Lowering the partition's own insertion delay would shorten both derated parts
of every crossing by the same amount, so a cut of 100 ps would gain 10 ps per
crossing. That needs a new partition layout and sign-off, and was not done.
The sizes in the table are checked by the flat timing of section 5.3 and by
the sign-off command's clock checks, at every corner.

5.3 Partition
-------------

The partition's budgets are derived from the top level's by adding 50 ps of top
wire and port buffer on each side, and the 40 ps allowance of section 5.2. The
``sys_*`` and ``cfg_*`` inputs and the north outputs are budgeted from the last
distribution register in the channel beside the partition. Every minimum delay
is -40 ps, so hold is met with the partition's clock up to 40 ps away from the
top's either way. The following table gives the budgets. Port delays count from
the mean clock arrival at the partition's registers.

.. list-table::
   :header-rows: 1
   :widths: 30 14 10 46

   * - Ports
     - Max (ps)
     - Min (ps)
     - Derivation and time left inside the partition
   * - ``line_*`` in
     - 520
     - -40
     - 484 + 36 = 520 (see below), leaving 889 - 27 - 520 = 342
   * - ``tdm_*`` out
     - 540
     - -40
     - 450 + 50 + 40 = 540, leaving 889 - 27 - 540 = 322 for the
       clock-to-output and the output buffer
   * - ``sys_*``, ``cfg_*``, ``port_en``, ``mbist_start``, ``core_rst_n`` in
     - 350
     - -40
     - 40 + 50 + 260 = 350, with 260 for the distribution register's
       clock-to-output, leaving 889 - 27 - 350 = 512
   * - ``cfg_rdata``, ``cfg_ack``, ``alm_summary``, ``mbist_*`` out
     - 400
     - -40
     - 40 + 50 + 310 = 400, with 310 for the top level's receiving
       register, leaving 889 - 27 - 400 = 462
   * - ``test_mode``, ``scan_en``, ``scan_*``
     - 50% of period
     - -40
     - 444 in func and 5,000 in shift and capture

The line inputs are budgeted from what the top level delivers: timed with the
partitions' views, the top level delivers them up to 484 ps after the
partition's mean clock arrival at SS and up to 81 ps before it at FF (run 41).
The maximum is set 36 ps beyond the 484 ps, and the top level spends that
setup on hold buffers in front of the partition's line pins, or on a later
clock stage at its clock pin (section 5.6). The minimum stays at -40 ps:
inside the partition ``line_valid`` reaches both the shortest and the
longest line paths through one net, so the partition's hold buffers cannot
widen its window further. Flat timing across both levels
(``make flat-timing``) checks the allowance and the derived budgets at SS and
FF.

5.4 SRAM paths
--------------

The kit gives the SRAMs a typical view only, so their delays carry a derate of
10% and every figure that rests on them is an estimate. Both SRAM types give
their data 218 ps after the clock (240 ps with the derate) and need 50 ps of
setup and hold. The bank address and chip enable registers (stage 3) have
889 - 27 - 50 = 812 ps to reach the bank. The bank multiplexer register
(stage 5) has 889 - 27 - 240 = 622 ps for the wire from the bank and the
multiplexer. The SRAM inputs need at least 50 + 8 = 58 ps of path delay for
hold, plus any clock skew between the register and the SRAM's gated clock.

5.5 Repair round of the top
---------------------------

The top's last repair runs on the routed database (``flow/vellum_mfa/eco.tcl``
with ``eco_fixes.tcl``), at margins of 30 ps for setup and 15 ps for hold. It
times on the OpenRCX extraction of a DEF of its database, with the platform's
via resistances (``flow/common/rcx_spef.tcl``), which is how sign-off
extracts: the router's own extraction counts every via at 0 ohm and read the
long data paths up to 43 ps faster than sign-off (run 35). Read so, the
round's worst slack came within 2 ps of sign-off's (run 36). In order:

#. the stock setup repair;
#. for each path within the margin that runs from a register out to an
   inverter shared with another group and back to a gate near the register,
   a way of its own from the register's net to the first logic gate on the
   way back, past the buffers and the inverters that the repair remapped
   there: a clone of the shared inverter when the inversions are odd, the
   register's net itself when they are even, where the register's other
   paths have the slack for the new wire (about 0.35 ps a micron at SS);
#. the fastest threshold flavour for every gate and buffer on paths within
   the margin;
#. the stock hold repair, then removal of hold buffers on paths within the
   setup margin whose hold slack less their delay stays over the hold margin;
#. a clock stage in front of each partition's clock pin whose line inputs
   are short of 6 ps of setup at SS and have at least 4 ps more hold at FF
   (section 5.6);
#. the next drive for every driver of a pin over 290 ps of slew, or a
   repeater halfway to its loads where there is none.

Only new and resized cells move in the legalization that follows, and only
their nets and the nets that the edits changed are routed again; a swap of
threshold flavour counts as no change. The round then extracts again, sizes
the partitions' clock stages on the extraction and routes a stage of a new
size again, and last gives each stage its best flavour and the fastest
flavour to the paths of ends within 3 ps of setup, which needs no route. On
run 42 the round routed 1,486 nets again in its first route and 5 in its
second, and left no router marker.

5.6 Line inputs at the partitions' clock pins
---------------------------------------------

A line input runs from the west edge through one input buffer into its
partition, and counts from the top's mean clock arrival, so its setup at SS
and its hold at FF both follow where its partition's clock pin stands. The
tree stage aligns the eight pins to their median within half a trim stage on
estimated wires; on the extracted route that left windows such as 21 ps of
setup and 6 ps of hold on one port and under 5 ps of setup with 17 to 25 ps
of hold on others (run 36). A later clock at the pin moves its line inputs'
setup up and their hold down by about the stage's delay, and costs the
partition's outputs setup by the same.

The repair round therefore puts one stage, in the channel beside the pin, in
front of each partition whose window is short on the setup side and wider on
the hold side, and sizes it after the route, on the extraction, to the least
delay that leaves both sides 6 ps, or failing that to the best window. A
stage is not taken when it would set the partition's registers more than
28 ps after the top's mean on the round's reading, which leaves 12 ps for
flat timing's reading at FF. On run 42 the round reads every partition's line
inputs at 33.7 to 46.1 ps of setup at SS and 15.1 to 33.0 ps of hold at FF
after its first route, so no partition takes a stage.

6. Floorplan
============

6.1 Partition
-------------

The partition is a 2:1 rectangle, wide in the direction of the data flow, at
53% utilization. Utilization is measured on the placed database as the area of
standard cells, taps and SRAMs over the core area. The outline is fixed at RTL
freeze from the measured cell area. The first outline is the estimate in the
following table.

========================================================  ==================
Item                                                      Estimate
========================================================  ==================
Standard cells, 23,000 at about 0.17 um2                  3,910 um2
Four 256x128 banks, 16.72 x 84.0 um                       5,618 um2
Two 128x64 SRAMs, 16.72 x 21.6 um                         722 um2
Core area, (3,910 + 6,340) / 0.53                         19,340 um2
Core outline at 2:1                                       197 x 98 um
========================================================  ==================

The outline is fixed at RTL freeze as a die of 193.59 x 98.01 um
(18,973.8 um2) with a core of 191.43 x 95.85 um, on which the placed cells,
taps and SRAMs fill 52.8% (run 01) and the final layout 54.6% (run 13).

Every SRAM stands upright (R0, R180, MX or MY) and is never turned by 90
degrees. In this FinFET kit all gates and fins run in one direction, so a
turned macro cannot be manufactured, even though its abstract allows it. A
256x128 bank has its signal pins on M4 along one long edge. The four banks
stand in two facing pairs, centred in height (7 um of rows above and below
each bank), with a logic channel between the banks of each pair. The left bank
of a pair is mirrored (MY) so that both face the channel. The two pairs stand
back to back, 4 um apart, because abutted banks broke the M4 spacing rule
(run 11). The two 128x64 SRAMs sit upright in the north-west (MY) and
south-west (R180) corners, with their pins facing the logic. The bands from
west to east are given in the following table, with the first values of the
layout settings.

===================  ==========  ====================================================
Band                 Width (um)  Contents
===================  ==========  ====================================================
West band            30          West port registers, frame tracker, slot checker,
                                 overhead decoder, port registers, MBIST, corner SRAMs
Bank pair 1          16.7 x 2    Banks 0 and 1 around a channel of 20 um, holding
                     + 20        registers, address and chip enable registers,
                                 write staging
Bank pair 2          16.7 x 2    Banks 2 and 3 around a channel of 20 um
                     + 20
East band            about 60    Bank multiplexer, slot tagger and its map flops,
                                 east port registers
===================  ==========  ====================================================

The banks block M1 to M4, so the write bus and the read data cross them east to
west on M6. A halo of 2 um surrounds every SRAM, and rows narrower than 14 um
beside or between macros are blocked, because they cannot hold a tap. Line
pins are on M4 on the west edge, ``tdm_*`` pins on M4 on the east edge, and
every other pin on M5 on the north edge. Signals and supplies use M1 to M6.

6.2 Top level
-------------

The top level stacks the eight partitions in one column, port 0 at the south.
The dimensions are given in the following table. The channels are the 10 um
limit snapped down to the placement grid, 37 rows and 185 sites, and the
strip 30 um snapped up to 112 rows. The partition's west edge can stand only
where its pins meet the routing tracks, every 0.096 um from 0.048 um, so the
west side channel is 9.936 um.

=================================================  ==========================
Item                                               Size
=================================================  ==========================
South strip, top level's logic and south pins      213.516 x 30.24 um
Channel on the north side of each partition        9.99 um
Channel on the west side                           9.936 um
Channel on the east side                           9.99 um
Die width, 9.936 + 193.59 + 9.99                   213.516 um
Die height, 30.24 + 8 x (98.01 + 9.99)             894.24 um
Die area                                           190,935 um2
=================================================  ==========================

Global routing of the first top-level layout overflowed with the planned
channels of 8 um between partitions and 5 um down each side, so all of them
were widened to the limit. Beside the partitions the side channels keep only
a 3 um column of rows along each die edge, with taps. The columns form an
exclusive placement region that holds the line and slot switch port buffers
and the buffers later put on their nets, and nothing else: cells of the
strip that stood there in run 29 could wire out only along the side channel,
and the route left 7,800 markers there. The strip carries the APB, system
reference, reset and test pins, and the port buffer of each stands in the
strip beside its pin; the cells that the placement repair adds in the strip
stay there too. Before run 39 both kinds were legalized out of the strip's
placement regions, the port buffers into channel 0, 130 um from their pins. The clock pin is on the west edge at the
middle of channel 3, where the trunk of section 5.2 starts. Each partition's
line and TDM pins face the top level's west and east pins beside it across
the side channels.
Feeds from the strip to each partition's north edge run north on M7 over the
column and drop into the channel north of the partition, where the last
register of each distribution pipeline is placed. A run of up to 850 um does
not fit one cycle, so every signal to and from a partition is registered
twice: in a relay placed in the channel nearest the middle of its run, and in
the feed next to the partition. The feed keeps to the span of the partition
pins that it drives, and each relay of a channel has a stretch of its own to
the west of that span. The relay takes the place of the strip's
distribution register, so ``sys_fp`` still reaches every partition 4 cycles
after the top's pin. There are about 120 such
feeds a partition (estimate), under a third of the M7 tracks at the south end
of the column. The top level routes signals on M1 to M7.

7. Power
========

7.1 SRAM power
--------------

SRAM power is taken as 4.0 mW for a 256x128 bank and 1.5 mW for a 128x64 SRAM
at one access per cycle, scaled by the access rate. The rates at full load
follow from the frame format and the units (section 1.1, and the Vellum-MFA
interface specification, sections 3.5 and 3.6), and are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 24 46 16 14

   * - SRAM
     - Accesses
     - Rate per cycle
     - Power (mW)
   * - Each bank
     - Every word is written once and read once, each 956 / 1,313.65 =
       0.7277 of cycles, spread over four banks
     - 0.3639
     - 1.456
   * - Slot state
     - One read and one write in each of the 80 frames of 256 that carry an
       MSI, and after an update that changes a mismatch flag or an accepted
       MSI, one read for each mismatching slot
     - 0.0007
     - 0.001
   * - Justification history
     - One read and one write per frame
     - 0.0015
     - 0.002

A partition's SRAMs therefore draw 5.83 mW at full load by these figures. The
chip enables on the final netlists give 0.3639 for every bank over the
workload run's full-load window, 0.0015 for the justification history and
0.0020 for the slot state, whose window holds an MSI in 64 of its 78 frames
and one map swap (run 28). At one word every cycle on every port the banks
reach 0.5 accesses per cycle each (8.0 mW for four). During MBIST all six
SRAMs of a partition run at one access per cycle (19 mW).

The SRAM views are typical only, and their Liberty gives an energy for each
clock edge and pin change and a leakage of 0.129 mW, not the figures above.
The sign-off power and drop analysis of the partition take each SRAM's power
from its view and add the figure entered for its type in the partition's
sign-off configuration. That figure is the power above at the SRAM's rate,
less the power that its view gives over the same full-load window, so that
no part is counted twice. The views' own power was measured in a run with
nothing added (run 28). Where a view gives more than the specified figure,
nothing is added and the view's figure stands. The figures are given in the
following table (mW for each instance).

========================  ==========  ==========  ========  ==========
SRAM                      Specified   View's own  Added     Counted
========================  ==========  ==========  ========  ==========
Bank (256x128)            1.456       1.287       0.169     1.456
Slot state (128x64)       0.001       0.135       0         0.135
Justification history     0.002       0.134       0         0.134
========================  ==========  ==========  ========  ==========

The top level adds no SRAM power, because each partition counts there with the
power of its own sign-off run, which holds its SRAMs. A partition's SRAMs are
counted at 6.09 mW at full load.

7.2 Full-load power
-------------------

Full load is every port at line rate with 80 tributaries and the slot maps
swapping. It is the window of the workload run between the figures
``full_load_start_ns`` and ``full_load_end_ns`` (57.8 to 148.8 us), after the
configuration. The plan estimated 25 to 30 mW a partition, 10 mW for the top
level's logic and 210 to 250 mW for the macro. Measured by the sign-off power
check over that window at the typical corner (run 28), a partition draws
15.71 mW, of which 6.09 mW is SRAM (section 7.1) and 9.62 mW standard cells,
and the top level's own cells draw 8.77 mW. The macro therefore draws
134.4 mW, 0.70 W/mm2 over the die. The SRAM figures and views make these
figures estimates.

Standard-cell power with no port enabled must be at most 15% of full load,
and with two ports of 20 tributaries each at most 40%, both over the whole
macro. The project's power loads script runs the testbench on the final
netlists of both levels, one run for each load, and takes the activity of the
top level and of each of the eight partition instances from that run. The
full load is the workload run's window above, and the other two are the
windows that the power run prints. The figures are given in the following
table (run 28, typical corner, wires of the top level estimated from its
placement).

=============================  ==========  ===========  ==========  =======  =======
Load                           Top level   Partitions   Macro       Share    Limit
=============================  ==========  ===========  ==========  =======  =======
Full load                      8.74 mW     78.12 mW     86.86 mW    100%
No port enabled                2.50 mW     5.85 mW      8.36 mW     9.6%     15%
Two ports of 20 tributaries    3.51 mW     23.92 mW     27.43 mW    31.6%    40%
=============================  ==========  ===========  ==========  =======  =======

The top level's own cells alone draw 28.7% of their full-load power with no
port enabled and 40.2% with two ports, because its clock tree, relays and
feeds keep running. A partition with its port disabled draws 0.73 to 0.74 mW,
7.4 to 7.6% of its full load.

7.3 Grid
--------

The partition's grid has followpin rails on M1 and M2, vertical straps on M5
and horizontal straps on M6. The SRAMs' supply pins are M4 stripes that run
east to west across the upright macros, so the M5 straps cross them and drop
vias onto every stripe. The M6 straps run above, and form the partition's
supply pins. The top level joins the partitions' M6 pins with vertical M7
straps and carries a mesh of M8 and M9 under bumps at a 50 um pitch over the
whole macro, VDD and VSS alternating. Bumps of one rail are therefore 71 um
apart on the diagonal. The M8 and M9 straps are sized for that spacing, and the
drop analysis is fed at several points on the M9 straps under each bump's pad.

7.4 IR drop budget
------------------

The limit is 3% static drop on each rail at 1.25 times full load. Static drop
scales with current, so the limit is 3 / 1.25 = 2.4% at full load, and the
drops of the two levels add. The split is given in the following table.

===========  ===============  =============================================
Level        Share at full    Basis (estimates)
             load
===========  ===============  =============================================
Partition    0.4%             A block fed over its M6 pins drops about 0.2%
                              at this density
Top level    2.0%             A mesh fed at one point under each bump drops
                              about 2.0 to 2.3%, so feed points are spread
                              along the M9 straps under every pad
Total        2.4%
===========  ===============  =============================================

The sign-off drop at full load, with the SRAM power of section 7.1, is 0.24%
in the partition (VSS) and 1.62% at the top level (VDD, on the layout of run
25), 1.86% together, which is 2.32% at 1.25 times full load (run 28). The
drop maps of each rail are in ``doc/img`` (``LEVEL_RAIL_drop.png``), drawn by
``scripts/ir_map.py`` from the sign-off output, blue for no drop and red for
the worst drop of that rail and level.

8. Test
=======

8.1 Scan
--------

Full scan uses chains of at most 400 flops, each on one clock. The chains are
listed in the following table.

=================  ============  ========  ==================  ============
Level              Clock         Chains    Top-level chains    Capacity
=================  ============  ========  ==================  ============
Partition ``p``    core_clk      16        16p to 16p + 15     6,400 flops
Top level          core_clk      8         128 to 135          3,200 flops
Top level          pclk          1         136                 400 flops
=================  ============  ========  ==================  ============

A partition's flops are cut by position into one vertical strip for each
chain, and each chain runs down its strip and back up, so both ends are near
the north edge. The kit's scan flop has only an inverted output, which feeds
the next flop's scan input, so the chain inverts at every flop and
``scan_out`` carries the last flop's inverted value. Shift runs at 100 MHz. The
project's own script simulates a shift through every chain.

8.2 MBIST
---------

Each partition's MBIST controller runs March C- on its six SRAMs in parallel
through the SRAM wrappers. The 256-word banks set the length at 10 operations a
word (Vellum-MFA interface specification, section 6.2). The data path is held
in reset with its clock running while the test runs. The top level's sequencer
starts every partition from MBIST_CTRL and gathers done and fail into
MBIST_STATUS. The project's own script shows MBIST passing on the final
netlist.

9. Size and cell count
======================

The number of tributaries that a port supports, ``TRIBUTARIES`` in the package
``mfa_pkg``, sizes the per-tributary state. It is planned at 80 and may be set
between 48 and 80. It is set once, from the cell count of the first placement,
to the value that comes nearest the planned 23,000 cells a partition. Cells are
counted as placed, after placement and its repair and before the clock tree,
without taps, fill or decap. Repair and scan add 15 to 25% (estimate) to the
synthesized count, so a value set on that count would miss the planned size. The sign-off
ceilings are twice the planned sizes, 46,000 cells for a partition and 28,000
for the top level's own logic.

The measured counts are given in the following table. At the largest allowed
value, 80, the partition comes within 2% of its planned size, so
``TRIBUTARIES`` stays at 80. The top level's own logic is small after
synthesis, but its placed count is near the plan, because every one of its
about 4,700 ports gets a buffer and the runs up the column get repeaters.

==========================================  ===========  ==============================
Count                                       Cells        Run
==========================================  ===========  ==============================
Partition, synthesized                      20,327       Run 01
Partition, placed and repaired              22,566       Run 01 (8 threads)
Partition, placed and repaired              23,522       Run 10 (6 threads, banks apart)
Top level's own logic, synthesized          4,955        Run 21 (with relays)
Top level's own logic, placed and repaired  16,476       Run 21
==========================================  ===========  ==============================

10. Targets
===========

The targets are listed in the following table with the check that measures
each. Those not measured by the sign-off command are checked by the project's
own scripts.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Target
     - Limit
     - Checked by
   * - Setup and hold, every mode, slow and fast corners
     - 0.8889 ns in func
     - Sign-off command
   * - Throughput, workload run
     - At least 0.727 words a cycle a port
     - Sign-off command
   * - Throughput, peak run
     - 1.0 words a cycle a port
     - Sign-off command
   * - Latency, ``sys_fp`` to east port register
     - 6 cycles (at most 8), equal in all eight
     - Gate-level run
   * - Static IR drop at full load
     - 0.4% partition, 2.0% top level
     - Sign-off command
   * - Static IR drop of both levels summed, 1.25 times full load
     - 3% on each rail
     - Project script, from the sign-off output
   * - Utilization of the partition
     - 53%
     - Floorplan check in CI
   * - SLVT cells
     - At most 32% of cells
     - Project script
   * - Gated flops
     - At least 90% at each level
     - Project script
   * - SRAM enables
     - Only for valid words, never in idle
     - SRAM bench, on RTL and the final netlists
   * - Standard-cell power, no port enabled
     - At most 15% of full load, whole macro
     - Project script (power loads)
   * - Standard-cell power, two ports of 20 tributaries
     - At most 40% of full load, whole macro
     - Project script (power loads)
   * - Scan chain length
     - At most 400 flops
     - Floorplan check in CI, scan shift simulation
   * - Port skew and insertion delay, flat timing
     - Section 5
     - Project script

11. Known risks
===============

The known risks and the design's answer to each are listed in the
following table. The hazards found when the plan was reviewed are listed in
the Vellum-MFA design review.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Risk
     - Answer
   * - The 128-bit path runs past four banks, and the bank multiplexer and the
       fanout of the maps to 16 lanes sit inside a fixed latency.
     - The banks face each other in pairs, with their address, chip enable and
       holding registers in the channel beside their pins. The bank
       multiplexer register is a stage of its own, with 622 ps after the
       SRAM's 240 ps to gather the read data over M6. The map lookup takes two stages beside
       the SRAM read, because the tags depend only on the read position.
   * - The port gates at the root of each tree see late enables and the
       largest insertion delay.
     - The enable comes from a flop on the ungated root branch next to the
       gate. The top clock tree balances each partition with its insertion
       delay from the timing view, within 40 ps (section 5.2).
   * - All eight partitions read on the same cycle, so their buffers draw
       together, and the data path must route under a grid that keeps its
       margin.
     - The drop is shared 0.4% and 2.0% between the levels, with the top
       fed under every pad. Signals cross the banks on M6 between the straps.
       Only static drop is analysed, so simultaneous switching is not
       checked.
   * - The SRAM views are typical only.
     - Their delays carry a 10% derate, and figures that rest on them are
       marked as estimates.
   * - MBIST_CTRL starts every port at once, so all 48 SRAMs run at one
       access per cycle, 152 mW of SRAM power against 47 mW at full load
       (estimates).
     - Not settled. None of the three sign-off loads covers MBIST. Either the
       drop is also analysed for MBIST in every port, or the sequencer
       starts the ports in turn.
