.. ---------------------------------------------------------------------------
.. 10_clock_tree.rst : clock tree and the SRAM clock gates
.. ---------------------------------------------------------------------------

===========================================
Run 10: clock tree and the SRAM clock gates
===========================================

The tree is built on the placement at six threads, with the SRAM clock pins
taken off before the tree and put back after it, the clock wires estimated on
M5 and a skew bound of 20 ps. Setup and hold are then repaired at the slow and
fast corners. The run is ``make cts-mfa_port``, in ``build/mfa_port/cts``.

1. SRAMs late on their own gates
================================

Put back on their own gates, the SRAMs were clocked 200 ps after their
registers at the slow corner. The tree builder takes each SRAM's gate for a
register of the ungated root branch, and the gate, an ICGx1, drives the 25 fF
clock pin with 167 ps of slew at the fast corner::

    154.3  clkbuf_leaf_7_core_clk/Y (BUFx8_ASAP7_75t_R)
    236.3  u_frame_buffer.u_bank2.u_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    242.4  u_frame_buffer.u_bank2.u_ram/clk (fakeram_256x128)
    -35.0  slack (VIOLATED), hold of u_bank2.u_ram/addr_in[5], fast corner

Every SRAM input then needed that delay and the SRAM's 50 ps of hold in
buffers (5,221 hold buffers in all), and the gate outputs broke the 320 ps
slew limit.

2. Fix
======

``post_cts.tcl`` feeds each SRAM gate from the tree net three levels above its
leaf, through a BUFx8 that stands at that net's driver, and drives the SRAM
clock pin through a second BUFx8. The variants that were tried are compared
in the following table (figures after the repair, setup at the slow corner and
hold at the fast one).

=============================================  ========  =========  ============  ======  ==========
SRAM clock                                     WNS (ps)  Hold (ps)  Hold buffers  Cells   Area (um2)
=============================================  ========  =========  ============  ======  ==========
ICGx1 on its leaf net                          +4.0      -68.7      5,221         28,440  3,819.6
ICGx5, two levels up                           +17.4     +7.6       2,161         25,233  3,506.9
ICGx5, one level up                            +15.2     +7.6       2,673         25,671  3,537.6
Three levels up, gate buffer at the gate       +17.1     +7.6       2,736         25,778  3,550.3
Three levels up, gate buffer at the tap        +12.3     +10.2      1,732         25,120  3,496.2
=============================================  ========  =========  ============  ======  ==========

The ICGx5 variants put three large gate clock pins on a BUFx2 of the root
branch, with 116 ps of slew at the slow corner. With the gate buffer placed at
the gate, its long wire loaded the tapped net, which also clocks the ungated
port registers (``u_port_control``, ``u_port_regs.request_*``,
``u_mbist.start``). Those registers came 100 ps after the rest, and sign-off
failed their port skew::

    port_skew/func/SS/core_clk: 0.089652 ns (at most 0.044445),
      u_mbist.start$_DFF_P_/CLK at 0.3512, mean 0.2615; 35 of 503 port registers over

With the buffer at the tap, the routed tree puts 4,337 of the 4,390 register
clock pins between 270 and 290 ps at the slow corner, the ungated port
registers at 300 to 305 ps and the SRAMs at 312 to 316 ps.

3. Scan enable
==============

The scan enable tree was built by the placement's repair under case analysis,
where the timer gives the net no slew, so an INVx1 was left driving ten
inverters over 27 fF (437 ps of slew at the slow corner, against 320 ps).
``post_cts.tcl`` now repairs the test ports' nets with their case analysis
lifted and a 20% slew margin, and the ECO stage repeats that on the routed
wires.

4. Tree
=======

The port gate hangs on the first leaf of the root (``clknet_leaf_0_core_clk``)
and drives the data path's tree of 2,152 registers. Every clock gate drives a
buffer, so no gated clock is left without a tree. The tree builder reported
4,390 sinks, 276 buffers and an insertion delay of 277 to 284 ps at the slow
corner.

5. Not checked
==============

Most of the remaining hold buffers sit on port paths. The port budgets allow
data 40 ps before the mean clock arrival, and the 5% derate on a 280 ps tree
adds about 28 ps between the mean and a port register, so each line input
takes three or four buffers. Hold delay cells (``HB*``) stay barred, and their
effect on the count was not tried. The worst clock-pin slew at the typical
corner is 57 ps, at the overhead decoder's SRAM gate, 3 ps under the limit.
