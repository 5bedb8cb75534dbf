.. ---------------------------------------------------------------------------
.. 20_top_first_views.rst : top on the partition's first real views
.. ---------------------------------------------------------------------------

=====================================================
Run 20: top placed on the partition's placed views
=====================================================

The top was synthesized with the partition as a macro and placed on the
views that ``make views-mfa_port`` wrote from the placed partition (193.59 by
98.01 um, no clock tree, so an insertion delay of 0). The scan flops of the
top were swapped in after the floorplan and its own chains stitched after the
first global placement: 997 flops in chains 128 to 135 on ``core_clk`` (at
most 127 a chain) and 85 flops in chain 136 on ``pclk``, with the twelve
synchronizer flops left out. The runs are ``make place-vellum_mfa`` and
``make cts-vellum_mfa grt-vellum_mfa`` at commit fa4343b, in
``build/vellum_mfa``.

1. Results
==========

The stages gave the figures in the following table, at the SS corner in the
functional mode.

==========================  ========  ==========  =========  =======================
Stage                       WNS (ps)  TNS (ps)    Hold (ps)  Note
==========================  ========  ==========  =========  =======================
Provisional abstract        -1631     -945,799    -190       earlier placement
Placement, ideal clocks     -697      -49,611     +45        13,229 cells, 1,361 um2
Clock tree and repair       -703      -30,074     +2         reset path, see 2.1
Clock tree, SDC mended      -348      -20,471     +2         18,550 cells
Global route                failed                           50,762 tracks over
==========================  ========  ==========  =========  =======================

2. Findings
===========

2.1 Reset input delay
---------------------

The reset ports had their input delay from the mean clock arrival, as the
other ports have, and a ``set_max_delay`` that ignores clock latency. Once the
tree was built, the port's arrival carried the whole insertion delay (926 ps)
against a bound that did not, and the reset synchronizers missed recovery by
703 ps::

    Endpoint  u_core_reset_sync.stage1$_DFF_PN0_/RESETN   919.48 1622.75 -703.27

Both reset ports now count their input delay from the clock edge itself.
The sign-off's early run notes them as timed by ``set_max_delay`` alone.

2.2 Long runs up the column
---------------------------

With the partition's real abstract the strip-to-channel runs still missed
after repair, by up to 307 ps on the feeds of port 7 (``u_config_router``
to ``g_port[7].u_feed.port_cfg_wdata``, about 850 um, twelve BUFx3 repeaters)
and 295 ps on clock-gate enables in the strip fed from the channels. The RTL
now relays every partition signal half way up the column (commit efab194),
and the relay of each port is placed in the channel nearest the middle of its
run.

2.3 Pins and congestion
-----------------------

Global routing overflowed by 50,762 tracks. The pins of the south edge were
packed into the south-east corner by the pin placer (APB, system references
and most scan pins within 10 um), and the line and slot switch pins of the
die edges did not follow the order of the partition's own pins, so every
such wire ran along the 5 um side channel. The die-edge pins now lie at the
heights of the partition pins they are wired to, and the south pins are
spread evenly, the APB side over the west third.

3. Not checked
==============

Hold at the fast corner was not looked at before the clock tree. The views
had no clock tree, so the clock balance of this run says nothing about the
partition's registers.
