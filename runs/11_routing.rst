.. ---------------------------------------------------------------------------
.. 11_routing.rst : global and detailed routing of the partition
.. ---------------------------------------------------------------------------

====================================================
Run 11: global and detailed routing of the partition
====================================================

Routing ran on M2 to M6 after the clock tree of run 10. The runs are
``make grt-mfa_port`` and ``make route-mfa_port``, in ``build/mfa_port/grt``
and ``build/mfa_port/route``.

1. Bank pairs abutted
=====================

The first detailed route ended with one violation, and the router's checker
found 438 more that it does not count as routing faults, all M4 spacing
between the right bank of the west pair and the left bank of the east pair::

    violation type: Metal Spacing
        srcs: net:VSS inst:u_frame_buffer.u_bank2.u_ram
        bbox = (84.4960, 7.0560) - (84.5640, 7.1520) on Layer M4

The macro script placed the second pair right against the first, 20 nm
apart, and the banks' M4 supply stripes run to their edges. The pairs now
stand two halos (4 um) apart, which leaves an east band of 50.5 um against
the 40 um minimum.

2. Congestion and timing at global routing
==========================================

Global routing leaves 57 gcell edges one track over the derated capacity
(92 in the layer table, 56 of them on M6), all with free tracks, so no edge
is over its real capacity. The tightest area is at (173.3, 55.9) um in the
east band, at 105% of what detailed routing can fill, and 0.3% of the die is
over 100%. The first floorplan's map was much the same (33 edges, tightest
at the east pair's channel). Setup met with 28.1 ps. The worst path is a line
input whose hold buffer also drives 31 enable pins::

    753.8  input external delay (450 ps)
    803.2  input207/Y (BUFx12_ASAP7_75t_R)
    965.4  hold5941/Y (BUFx2_ASAP7_75t_R), fanout 31, slew 155 ps
   1067.0  u_frame_tracker.port_data[60]$_DFFE_PP_/D
     28.1  slack (MET)

So detailed routing was started.

3. Extraction
=============

The first routed figures (+55.6 ps setup, -30.3 ps hold) were timed without
wires, because the extraction hands its result to the timer only when asked
for (``-for_timing``) or through a SPEF. The stage report, the ECO script and
the view script now do one or the other.

4. Results
==========

The stages of the last run gave the figures in the following table, setup at
the slow corner and hold at the fast one, both on estimated wires up to global
routing and on extracted ones after it.

=================  ========  ========  =========  ========  ==============  ======  ==========
Stage              WNS (ps)  TNS (ps)  Hold (ps)  Overflow  Router markers  Cells   Area (um2)
=================  ========  ========  =========  ========  ==============  ======  ==========
Placement          +76.4     0         +32.6                                23,522  3,325.9
Clock tree         +12.3     0         +10.2                                25,120  3,496.2
Global routing     +28.1     0         +10.5      0 (57)                    26,047  3,578.8
Detailed routing   +37.5     0         +8.4                 0               26,047  3,578.8
=================  ========  ========  =========  ========  ==============  ======  ==========

The overflow column gives edges over real capacity, with those over the
derated capacity in brackets. Detailed routing closed in five iterations,
with 274,175 um of wire and 290,909 vias.

5. Not checked
==============

The placement moved with the new macro positions and the thread count of
six, so the placed cell count rose from 22,566 to 23,522 with the same
netlist. The congestion map was read as the router's report, not as a
picture.
