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

1. Instantiation
================

The macro has no parameters at instantiation. ``TRIBUTARIES`` is fixed when the
macro is hardened and can be read from PORT_ID of any port. The outline is
213.678 x 896.4 um (191,541 um2), fixed at RTL freeze. The pins are grouped by
edge as in the following table.

=========  ============================================================
Edge       Pins
=========  ============================================================
West       ``line_data``, ``line_valid``, ``line_sof``, port ``p`` beside
           its partition
East       Every ``tdm_*`` output, port ``p`` beside its partition
South      ``core_clk``, ``core_rst_n``, ``pclk``, ``presetn``,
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
loads 10 fF. Minimum delays are 0 ps. Delays count from the clock at the
macro's pin.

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
test takes under 3,000 cycles (2.7 us). While it runs, each port's data path
is held in reset, so its traffic stops until the first ``sys_fp`` after the
test. SRAM contents are lost and the slot state and justification history are
learned again. MBIST is meant for start-up and maintenance, not for a port in
service. Every SRAM of the macro runs at one access per cycle during the test,
which draws more SRAM power than full load (Vellum-MFA specification,
section 11).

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
tributaries and the maps swapping. The partition's figures in the
following table come from its sign-off run (full load, typical corner) and from
``make power-loads`` on its placed netlist (no port enabled, 10 us window).
The macro's figures are not measured yet.

====================================  ================  ==================
Load                                  Power             Limit
====================================  ================  ==================
Full load, one partition              10.18 mW          
No port enabled, one partition        3.5% of full      15% of full load
Two ports of 20 tributaries           not measured      40% of full load
====================================  ================  ==================

The full-load estimate is 210 to 250 mW for the macro. Static drop is limited to
3% on each rail at 1.25 times full load, that is 2.4% at full load, of which
0.4% is allotted inside a partition and 2.0% to the macro's top level. The
partition's drop is 0.23% in its sign-off run. The top level's drop is not
measured yet.

10. Hand-off views
==================

The views are listed in the following table for each level. The partition's
views serve the macro's top level, and the macro's views serve the chip.
``make views-mfa_port`` writes the partition's into ``build/mfa_port/views``
from its final routed database. The top level's route has not closed, so the
macro's views are not built yet.

=========  ======================================================  ==============  ==============
View       Content                                                 mfa_port        vellum_mfa
=========  ======================================================  ==============  ==============
GDS        Layout (the macro's with the partitions merged)         built           not built yet
LEF        Abstract with pins, obstructions and supply pins        built           not built yet
Liberty    Timing model at the SS, TT and FF corners               built           not built yet
Netlist    Final netlist with scan and clock tree                  built           not built yet
SPEF       Extracted parasitics (one set of RC rules in the kit)   built           not built yet
SDC        Constraints for func, shift and capture                 built           not built yet
=========  ======================================================  ==============  ==============

The GDS of each level carries zero dates in its library header and in every
cell, so a stream of the same database gives the same bytes, and a checksum
identifies a layout.

The partition's SDC is the project's constraint file with its generator noted.
It still reads the sign-off tools' helper for the mean clock arrival, so a copy
with every value resolved remains to be written for the chip.

Each Liberty view is written in a session of its own for one corner, from
constraints without a driving cell on ``core_clk``, so that the clock buffer is
counted once at the level above. The partition's view also carries its clock
insertion delay, with which the macro's top level balances its clock tree.
