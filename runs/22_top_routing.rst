.. ---------------------------------------------------------------------------
.. 22_top_routing.rst : global and detailed routing of the top
.. ---------------------------------------------------------------------------

===========================================
Run 22: routing of the top
===========================================

The database of run 21 (relays placed, 10 um channels, partition clocks
aligned) was routed on M2 to M7 under the supply mesh on M8 and M9. The runs
are ``make grt-vellum_mfa route-vellum_mfa``, in ``build/vellum_mfa``.

1. Global routing
=================

The flow's repair on global routes buffered 22,034 nets (28,174 buffers) for
edges into and over the partitions, which no sign-off limit asks for. That
more than doubled the cell count and took the overflow of global routing from
12,800 tracks to 166,000, with the worst places in the side channels beside
partition 0. The detailed router then ended with 110,034 markers. A setting
of the router that was meant to stop this buffering (``ROUTER_TOP_SETTINGS``
in ``tools/tools.mk``) left the count as it was, 28,174 buffers in the next
run, and is no longer passed. The repair on global routes is now skipped, and timing is repaired after detailed
routing on extracted wires (``flow/vellum_mfa/eco.tcl``). The figures of the
two global routes are given in the following table.

============================  ========  ==========  =========  ========  ============
Global route                  WNS (ps)  TNS (ps)    Hold (ps)  Cells     Over 115%
============================  ========  ==========  =========  ========  ============
With the flow's repair        -398      -175,860    -10        45,828    165,989
Without it                    -303      -64,467     -97        19,992    21,297
============================  ========  ==========  =========  ========  ============

The overflow that is left lies in the channels of the relays and feeds
(channels 0 to 3, x of 140 to 180 um) and in the side channels beside the
strip, where every port buffer of the line and slot switch buses stands.

2. Detailed routing
===================

Detailed routing ran its 45-minute bound, 12 rounds, and left 25,405
markers (12,797 shorts, 6,299 end-of-line keep-outs, 2,619 end-of-line
spacings and 2,031 cut spacings), so the route does not close. The flow
stops on the open nets before it writes the database, so a hook now writes
it, and the final report writes the DEF and netlist before its extraction,
which refuses the shorts (RCX-0577, 3,447 faults). The markers lie as the
following table shows, by place on the die.

===================================  ========
Place                                Markers
===================================  ========
Channels 0 to 3, x of 120 to 180 um  23,150
East side channel                    1,607
West side channel                    473
Elsewhere                            175
===================================  ========

Channels 0 to 3 each hold a feed and the relays of one to three ports in a
region 80 um wide over the partition's north pins, so about 250 wires a
channel turn there between M7 and the channel's own layers. The relays of
one channel are to be spread over separate stretches of its width.

Timing of the routed database, on wires estimated from the placement since
extraction refuses it, is given in the following table (SS, functional
mode, 1,014 failing ends).

=============================================================  =========  ======  ==========
Paths (start to end)                                           Worst      Ends    Length
=============================================================  =========  ======  ==========
``sys_fp``, ``sys_mfp`` to ``u_sys_timing.ref_fp``/``mfp``     -120 ps    2       165 um
``line_*`` ports to the partitions' line pins                  -120 ps    948     121-132 um
``u_config_router.cfg_addr``/``cfg_wdata`` to relay 7          -70 ps     16      495-526 um
Feed 7 ``top_cfg_ack`` to relay 7 response clock gate          -65 ps     2       448 um
Feed 7 ``top_cfg_rdata`` to relay 7                            -61 ps     3       469 um
Relay 7 to feed 7 (``port_cfg_addr``, ``port_cfg_wdata``)      -60 ps     15      445 um
Relay 7 ``top_cfg_rdata`` to ``u_config_router.port_rdata``    -54 ps     12      501 um
Relay and feed clock-gate enables (ports 3 to 7)               -46 ps     9       343-505 um
``u_top_regs.irq`` to ``irq``                                  -32 ps     1       163 um
=============================================================  =========  ======  ==========

Lengths are the distance from start to end. The line inputs miss because
each carries about 100 ps of hold buffers against the derates of a 1 ns tree
(run 21), and the system references because their pins lie 165 um from the
flywheel's registers.

3. Not checked
==============

The repair round (``make eco-vellum_mfa``) was not run on this database,
because the route does not close and time ran out; the final views were
taken from the routed database as it stands. Hold at the fast corner, the
partition clock balance and timing on extracted wires were not measured on
it.
