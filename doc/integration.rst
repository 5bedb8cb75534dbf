.. ---------------------------------------------------------------------------
.. integration.rst : notes for placing Vellum-MFA in the line chip
.. ---------------------------------------------------------------------------

============================
Vellum-MFA integration notes
============================

Vellum-MFA is delivered as one hard macro, ``vellum_mfa``, which aligns and
tags eight 100G ODU4 line ports. The 1.6T line chip instantiates it twice.
Inside, eight ``mfa_port`` partitions stand in one column, port 0 at the south,
above a strip of shared logic. Ports, registers and behaviour are specified in
the Vellum-MFA interface specification, and structure, budgets and floorplan
in the Vellum-MFA specification.

The current layout is run 42's (``runs/42_chain_corners.rst``), built from a
clean checkout of commit 7c35d53 by one ``make signoff``, which gave SIGNOFF
PASS at both levels with every project check passing. No release has been
cut from it; the last release, 1.1 (tag ``v1.1``), is a layout of an earlier
RTL. These notes give run 42's figures for the clock, the port delays, the
hand-off files and power; where a section names an earlier run, the figure
is of that run's layout and was not measured again.

1. Instantiation
================

The macro has no parameters at instantiation. ``TRIBUTARIES`` is fixed when the
macro is hardened and can be read from PORT_ID of any port. The outline is
213.516 x 894.24 um (190,935 um2). The pins are grouped by edge as in the
following table.

=========  ============================================================
Edge       Pins
=========  ============================================================
West       ``line_data``, ``line_valid``, ``line_sof``, port ``p`` beside
           its partition, and ``core_clk`` at y = 457.245 um, between
           ports 3 and 4
East       Every ``tdm_*`` output, port ``p`` beside its partition
South      ``core_rst_n``, ``pclk``, ``presetn``,
           ``sys_fp``, ``sys_mfp``, ``apb_*``, ``irq``, ``test_mode``,
           ``scan_en``, ``scan_in``, ``scan_out``
=========  ============================================================

The macro routes signals on M1 to M7 and carries its supply mesh on M8 and M9.
It expects bumps at a 50 um pitch over its whole area, VDD and VSS alternating.
M8 and M9 over the macro are taken by its supply mesh, so chip signals do not
cross it.

2. Clocks and resets
====================

``core_clk`` runs at 1.125 GHz and ``pclk`` at 100 MHz, asynchronous to each
other. In shift and capture the tester drives both at 100 MHz.

``core_clk`` enters on the west edge between ports 3 and 4, and a trunk of
clock buffers brings it up and down the column (Vellum-MFA specification,
section 5.2). The chip's clock should reach that pin with no more skew to
the macro's data pins than the port budgets allow. On the routed layout of
run 42, at SS, the partitions' clock pins see 419 to 447 ps from the macro's
pin and the macro's own registers 705 ps on average (631 to 758 ps), and the
partitions' registers stand +3.9 to +35.2 ps from that mean (the repair
round's timing on its last OpenRCX extraction, with each partition's
insertion delay from its view). Sign-off reads the mean clock latency of the
macro's registers at 657.6 ps at SS. No partition has a clock stage in front
of its clock pin (Vellum-MFA specification, section 5.6).

Both resets are active low, asserted asynchronously and released through a
synchronizer in their own domain. Every other register of the macro resets
synchronously, so the clock of a domain must run while its reset is asserted.
``core_rst_n`` must be held low for at least 16 ``core_clk`` cycles.

Each reset may be asserted alone. A core reset alone returns every port and
every core register to its reset value. Every port is then disabled, the maps
are cleared and the SRAM state reads as reset, so the port must be programmed
again (section 5). APB keeps running during a core reset, and every transfer
that overlaps it ends with ``apb_pslverr`` and has no effect. The first
transfer after the APB side has seen the end of the reset completes normally.
An APB reset alone leaves the core domain's configuration and traffic as they
were. A transfer cut off by it may or may not take effect.

3. Port timing
==============

The budgets at the macro's pins are given in the following table, in func
mode. Inputs are assumed driven by ``BUFx4_ASAP7_75t_R``, and every output
loads 10 fF. Minimum delays are 0 ps. Delays count from the mean arrival of
their clock at the macro's own registers, except those of the two resets,
which count from the clock's edge at its pin.

===============================  ==========  ========  ========  =======
Pins                             Clock       Input     Output    Min
===============================  ==========  ========  ========  =======
``line_*``                       core_clk    400 ps              0 ps
``sys_fp``, ``sys_mfp``          core_clk    480 ps              0 ps
``tdm_*``                        core_clk              450 ps    0 ps
``apb_*``                        pclk        4.0 ns    4.0 ns    0 ps
``irq`` and every other pin      own clock   50%       50%       0 ps
===============================  ==========  ========  ========  =======

In shift and capture every pin has 50% of the 10 ns period each way.

3.1 Delays from the clock pin
-----------------------------

The hand-off SDC files (section 10) give the same budgets as plain numbers,
counted from the clock's edge at its pin, so that the chip's timing needs no
measurement of the macro's clock tree. An input launches at the mean clock
arrival A at the registers, so its delay is the budget plus A. An output is
captured at A, so its delay is the budget less A.

A is the mean of the arrival at every rising-edge register of the clock,
each taken midway between its early and late arrival, without macros and
clock gates, as the sign-off tools' helper ``mean_clock_arrival`` gives it. It
is measured with the committed constraints on the final layout, in each mode
and at each corner, by ``flow/common/handoff_sdc.py``. The following table
gives A on the top's and the partition's layouts of run 42. It is the same
in func, shift and capture.

==============  ==========  ============  ============  ============
Level           Clock       Slow (ps)     Typical (ps)  Fast (ps)
==============  ==========  ============  ============  ============
``vellum_mfa``  core_clk    657.7         486.2         386.7
``vellum_mfa``  pclk        113.6         77.7          58.2
``mfa_port``    core_clk    274.4         195.9         151.7
==============  ==========  ============  ============  ============

The following table gives the macro's delays in func mode that follow
(maximum / minimum, ps). The reset delays are the budgets themselves.

=========================  ===================  ==================  =================
Pins                       Slow                 Typical             Fast
=========================  ===================  ==================  =================
``line_*`` in              1,057.7 / 657.7      886.2 / 486.2       786.7 / 386.7
``sys_fp``, ``sys_mfp``    1,137.7 / 657.7      966.2 / 486.2       866.7 / 386.7
``tdm_*`` out              -207.7 / -657.7      -36.2 / -486.2      63.3 / -386.7
``apb_*`` in               4,113.6 / 113.6      4,077.7 / 77.7      4,058.2 / 58.2
``apb_*`` out              3,886.4 / -113.6     3,922.3 / -77.7     3,941.8 / -58.2
Other core_clk inputs      1,102.2 / 657.7      930.7 / 486.2       831.1 / 386.7
``irq``, core scan out     -213.3 / -657.7      -41.8 / -486.2      57.8 / -386.7
=========================  ===================  ==================  =================

Note that these numbers carry no derate. The committed constraints count from
the arrival at one register, which takes the same 5% derate as the registers
that a port path meets, so sign-off launches and captures at the ports about
5% of the clock latency later or earlier than the numbers do. On run 42's
layout, with A at 657.7 ps, the hand-off files read the top's worst setup
18.2 ps better at SS and its worst hold 0.4 ps better at FF than the
committed constraints do, both timed on the views' OpenRCX extraction, which
reads as sign-off does (``make views-vellum_mfa``). The partition's worst
setup slack reads 11.6 to 21.7 ps better (section 10). The chip's timing
must keep that much margin at the macro's ports.

4. Latency
==========

When ``sys_fp`` is 1 at the macro's pin in cycle ``n`` and the flywheel passes
it on, ``tdm_sof`` is 1 on the east pins of every enabled port in cycle
``n + 10``. The latency is the same for all eight ports, so the slot switch
receives word 0 of the system frame from every port in one cycle. No pulse is
made before the first ``sys_fp`` after reset. FP_WINDOW is set for the ODU4
frame of 1,313 or 1,314 cycles after reset and must be changed for any other
system frame.

5. Programming
==============

Port ``p``'s register at word address ``a`` is reached at APB byte address
``0x1000*(p+1) + 4*a``. For example, the standby map entry of slot 5 of port 2
(word address 0x085) is at 0x3214. After reset, software brings a port into
service in the order of the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - Step
     - Write
     - Note
   * - 1
     - RATE and MSI_ACCEPT of the port
     - Only where the reset values (the ODU4 rate and three PSI
       multiframes) do not apply. Both must be set before the port is
       enabled.
   * - 2
     - STANDBY, slots 0 to 79
     - Provisions the standby map.
   * - 3
     - SWAP_REQ = 1, then read it until it returns 0
     - The swap is sent to every port with the next multiframe pulse, within
       80 frames (about 93 us at the ODU4 rate). A multiframe pulse is made
       only once ``sys_fp`` is present.
   * - 4
     - PORT_EN, the port's bit set
     - The data path leaves reset at the next ``sys_fp``. Its first frames
       are inserted as invalid until enough has been written.
   * - 5
     - ALARM, then ALARM_MASK and IRQ_MASK
     - Clear the bits raised during start-up, then enable the alarms wanted.

Every slot that the active map occupies raises MSI_MISMATCH until its MSI has
been accepted, which takes 768 frames (about 0.9 ms) at the reset value of
MSI_ACCEPT. MSI_MISMATCH should therefore be cleared and unmasked only after
that time. The same applies after MBIST, which clears the SRAM state.

A map is changed in service by writing the standby entries, then SWAP_REQ, and
waiting for it to read 0. No standby entry may be written while SWAP_REQ
reads 1, because a write in the cycle of the copy is not copied.

6. Interrupts
=============

``irq`` is active high and a level. It is 1 while any bit of IRQ_STATUS AND
IRQ_MASK is 1. It is made in the ``core_clk`` domain, so the chip's interrupt
controller must synchronize it. The status bits are given in the following
table.

==========  ==============================================================
Bits        Source
==========  ==============================================================
[7:0]       ``alm_summary`` of port ``p``: any bit of the port's ALARM
            enabled by its ALARM_MASK
[8]         Any bit of SYS_ALARM
==========  ==============================================================

The handler reads IRQ_STATUS, then the ALARM register of each port flagged
(or SYS_ALARM), and clears the bits handled by writing 1 to them. An event in
the same cycle as the clearing write leaves its bit set, so ``irq`` stays
asserted and no event is lost.

7. MBIST
========

A write of 1 to MBIST_CTRL starts March C- on the six SRAMs of every port.
MBIST_STATUS gives done for each port in bits [7:0] and a fault for each port
in bits [15:8], and the port's own MBIST register names the faulty SRAM. The
test's length is given in the Vellum-MFA interface specification, section 6.2.
While it runs, each port's data path is held in reset, so its traffic stops
until the first ``sys_fp`` after the test. SRAM contents are lost and the slot
state and justification history are learned again. MBIST is meant for start-up
and maintenance, not for a port in service. Every SRAM of the macro runs at one
access per cycle during the test, which draws more SRAM power than full load
(Vellum-MFA specification, section 11).

8. Scan
=======

The macro has full scan on ``test_mode``, ``scan_en``, ``scan_in[136:0]`` and
``scan_out[136:0]``. Chains hold at most 400 flops and each is clocked by one
clock, as in the following table.

================  ====================  ==========
Chains            Registers             Clock
================  ====================  ==========
16p to 16p + 15   Port ``p``            core_clk
128 to 135        Top level             core_clk
136               Top level, APB side   pclk
================  ====================  ==========

In operation ``test_mode`` and ``scan_en`` must be 0. In shift both are 1, and
in capture ``test_mode`` is 1 and ``scan_en`` is 0. Every clock gate is open
while ``scan_en`` is 1, and in capture it follows its functional enable, which
the scan flops control. The kit's scan flop has only an inverted output, and
each flop feeds its inverse to the next, so a value is inverted once for every
flop it passes. Test patterns must account for this inversion along each
chain.

9. Power and IR drop
====================

Power is given for three loads. Full load is every port at line rate with 80
tributaries and the maps swapping. Full-load power comes from the sign-off
power check over the full-load window of the workload run, at the typical
corner, with the SRAM power of the Vellum-MFA specification, section 7.1. The
standard-cell power of the three loads comes from ``make power-loads``, which
runs the testbench on the final netlists of both levels and takes the
activity of the top level and of each partition from those runs. The
figures are given in the following table (run 42, estimates, since the
SRAM views are typical only).

============================================  ================  ==================
Load                                          Power             Limit
============================================  ================  ==================
Full load, one partition                      16.00 mW
Full load, macro                              134.6 mW
Standard cells, full load, macro              82.84 mW
Standard cells, no port enabled               8.02 mW (9.7%)    15% of full load
Standard cells, two ports of 20 tributaries   26.05 mW (31.4%)  40% of full load
============================================  ================  ==================

Static drop is limited to 3% on each rail at 1.25 times full load, that is
2.4% at full load, of which 0.4% is allotted inside a partition and 2.0% to
the macro's top level. At full load the partition drops 0.15% and the top
level 1.39% on the layouts of run 42, with the partitions at 16.00 mW each,
1.53% together, or 1.92% at 1.25 times full load. ``scripts/ir_map.py`` draws the drop map of each rail of each level
into ``doc/img`` from the sign-off output and sums the worst drops of the
levels.

10. Hand-off views
==================

The views of each level are built by ``make views-mfa_port`` into
``build/mfa_port/views`` from the partition's final routed database, and by
``make views-vellum_mfa`` into ``build/vellum_mfa/views`` from the top's
routed layout (``VELLUM_VIEW_LAYOUT`` names the folder of another one). The
partition's views serve the macro's top level, and the macro's views serve
the chip. The files of each level (``NAME``) are listed in the following
table.

==============================  ================================================================
File                            Content
==============================  ================================================================
``NAME.gds``                    Layout (the macro's with the partitions merged)
``NAME.lef``                    Abstract with pins, obstructions and supply pins
``NAME.v``                      Final netlist with scan and clock tree, without fill and taps
``NAME_CORNER.lib``             Timing model at the slow (SS), typical (TT) and fast (FF) corner
``NAME_CORNER.spef``            Parasitics of the slow (max RC), typical and fast (min RC) corner
``NAME_MODE_CORNER.sdc``        Constraints of func, shift and capture at each corner
``NAME_sdc.txt``                Mean clock arrival and slack of each SDC file, as read back
==============================  ================================================================

The macro's mean arrivals and port delays in section 3.1 come from the top's
layout of run 42, whose route is clean (0 router markers).

The GDS of each level carries zero dates in its library header and in every
cell, so a stream of the same database gives the same bytes, and a checksum
identifies a layout.

Each Liberty view is written in a session of its own for one corner, from
constraints without a driving cell on ``core_clk``, so that the clock buffer is
counted once at the level above. The partition's view also carries its clock
insertion delay, with which the macro's top level balances its clock tree.
The macro's Liberty views are timed on its SPEF.

The kit has one set of extraction rules, so the three SPEF files of a level
hold one extraction. It is OpenRCX's, on the level's final DEF, with the
platform's resistance for each via (``flow/common/rcx_spef.tcl``), which is
how sign-off extracts; every Liberty view is timed on it. The router's own
extraction, which counts the vias at 0 ohm, serves no view.

The SDC files stand alone. They are generated by ``make handoff-sdc-NAME``
(part of the views) from the committed constraints and name their generator.
Their port delays are numbers from the clock's edge at its pin (section 3.1).
Each file is read back on the layout, and the summary gives its worst slack
beside that of the committed constraints. The func files give the slack in
the following table (ps), on the layouts of run 42 with their views.

==============  =======  ==================  ==================
Level           Corner   Committed SDC       Hand-off SDC
                         (setup / hold)      (setup / hold)
==============  =======  ==================  ==================
``mfa_port``    slow     6.2 / 34.4          27.9 / 34.4
``mfa_port``    typical  113.3 / 21.4        128.8 / 21.4
``mfa_port``    fast     169.9 / 11.2        181.5 / 12.6
``vellum_mfa``  slow     14.7 / 32.8         32.9 / 32.8
``vellum_mfa``  typical  142.3 / 23.1        157.8 / 23.1
``vellum_mfa``  fast     202.8 / 14.4        219.3 / 14.8
==============  =======  ==================  ==================

10.1 Timing models against their layout
---------------------------------------

``make model-timing`` times each level's ports twice with the same
constraints, once on its Liberty view and once on its netlist with its SPEF,
at the slow and fast corners in func mode. The partition is timed in place at
the top, in all eight instances, on the top's netlist, SPEF and committed
constraints. The macro is timed alone on its hand-off SDC, its model inside a
shell that joins each of its pins to a port, and its netlist with the
partitions on their Liberty views, as its model was written. At each pin the slack through it
is taken, and the model's less the netlist's is the difference. A positive
difference is a model that reads better than its layout. The check fails
when that exceeds 15 ps at any pin, the hold margin of the top's repair,
because the level above would use it up unseen.

The port delays of the committed constraints count from the register that
the sign-off command's helper finds nearest the mean clock arrival of the
registers that the session sees. On the model side those are the top's own
registers; on the netlist side every partition's as well, so until run 38
the two sides timed the partitions' port-fed pins from different registers,
and the check read that difference as the model's. The netlist side now
takes the register that the model side's helper chose (run 38: for
``core_clk`` ``u_top_regs.port_en[7]`` at SS and ``u_top_regs.irq_mask[8]``
at FF, for ``pclk`` ``u_apb_slave.prdata[21]``), so that both time one set
of port delays.

The timer's own slack at a pin is not the worst path's through it when clock
reconvergence pessimism removal is on: at some of the partition's output
pins it read up to 13.4 ps more, on either side, and until run 39 the check
read that as the model's (``g_port[7]`` ``cfg_ack`` +15.4 ps at FF, where the
worst paths differ by +2.0 ps). A path through a block pin shares its clock
path up to the top's tree on both sides, so the check times both sides with
the removal off, and the slack at each pin is then its worst path's
(``runs/39_port_buffers_at_pins.rst``, section 4). The slacks that the check
prints are therefore lower than sign-off's by the removal; only their
differences are judged.

The partition's model (its layout is run 35's), timed at the top of run 39,
gives the differences in the following table (ps). Worst is the difference
of the worst slack of the group, and the range is that of the difference at
single pins. The configuration group holds ``cfg_*``, ``port_en``,
``mbist_*`` and ``alm_summary``. Every pin is within the allowance, and the
check passes.

==============  =======  ======  ===============  ======  ===============
Group           Corner   Setup   Setup range      Hold    Hold range
==============  =======  ======  ===============  ======  ===============
Line inputs     slow     -1.0    -8.6 to +1.9     -8.3    -8.4 to +0.7
Line inputs     fast     +1.5    -3.5 to +1.7     -4.5    -4.6 to +0.4
System inputs   slow     -0.6    -0.7 to +3.0     +0.5    -3.5 to +0.5
System inputs   fast     -0.9    -0.9 to +1.8     +0.8    -2.1 to +0.8
TDM outputs     slow     -2.9    -7.4 to +0.6     -0.2    -0.9 to +5.8
TDM outputs     fast     -2.2    -4.2 to +0.1     +1.5    -0.3 to +3.4
Configuration   slow     -1.1    -5.7 to +3.0     -0.7    -4.8 to +4.0
Configuration   fast     -1.2    -3.2 to +1.8     -0.9    -2.6 to +2.5
==============  =======  ======  ===============  ======  ===============

Timed alone, in a shell of its ports with an input transition of 5, 27 or
60 ps on ``core_clk`` and no driving cell, the same fast and slow models
read within 1 ps of the netlist with SPEF in setup, and up to 5.8 ps worse
in hold (``line_valid``), at the nine pins that probe read (``line_valid``,
``line_sof``, ``line_data[0]``, ``sys_fp``, ``cfg_req``, ``tdm_sof``,
``tdm_valid``, ``tdm_data[0]`` and ``cfg_ack``), with the constraints'
derates set (run 38). In run 37 the check had read the line inputs' setup
and the TDM outputs' hold about 26 ps better on the fast model; that was the
moved reference, not the model.

The macro's model of run 39 differs from its netlist by at most 0.6 ps at
any pin in hold, and reads setup up to 9.2 ps worse at a configuration pin
(ps):

==============  =======  ======  ==============  =====  =============
Group           Corner   Setup   Setup range     Hold   Hold range
==============  =======  ======  ==============  =====  =============
Line inputs     slow     +0.3    +0.2 to +0.5    -0.4   -0.6 to -0.4
Line inputs     fast     +0.1    +0.1 to +0.2    -0.2   -0.3 to -0.2
System inputs   slow     +0.5    +0.5 to +0.5    -0.6   -0.6 to -0.6
System inputs   fast     +0.2    +0.2 to +0.2    -0.3   -0.3 to -0.3
TDM outputs     slow     -0.9    -1.5 to -0.7    +0.2   -0.1 to +0.6
TDM outputs     fast     -0.6    -0.8 to -0.2    -0.0   -0.2 to +0.1
APB and irq     slow     -0.7    -9.2 to +0.5    +0.5   -0.7 to +0.6
APB and irq     fast     -0.5    -5.2 to +0.3    +0.2   -0.4 to +0.3
==============  =======  ======  ==============  =====  =============

In run 38 the macro's model read the APB pins' hold at SS up to 17.9 ps
better than the netlist (``apb_pwdata[26]``). The Liberty view gives each
input one pin capacitance, which lumps the wire from the pin to its port
buffer, and the hand-off SDC's driving cell (``BUFx4_ASAP7_75t_R``) then
sees the whole of it, where on the netlist the wire's resistance shields
part of it. The APB inputs' port buffers stood in channel 0, 130 um from
their pins (34.8 fF on ``apb_pwdata[26]``), since the legalizer had moved
them out of the strip's placement regions. Since run 39 every port buffer of
the APB, ``sys_*`` and reset pins stands within 1.4 um of its pin, and the
view's pin capacitance is that of the buffer and a short wire.

11. Open items
==============

Each item stands in ``signoff/pending`` with its figure and cause.

* The hand-off SDC of the macro reads setup 32.9 ps at SS on its layout,
  where the committed constraints read 14.7 ps, and hold 14.8 against
  14.4 ps at FF, since its port delays count from the mean arrival with no
  derate (section 3.1; run 42).
