.. ---------------------------------------------------------------------------
.. 01_first_placement.rst : first placement of the partition
.. ---------------------------------------------------------------------------

==========================================
Run 01: first placement of the partition
==========================================

The partition was synthesized at ``TRIBUTARIES`` = 80 and placed on its 2:1
outline with the four banks upright in two facing pairs and the 128x64 SRAMs
in the west corners. Timing is at the SS corner in the functional mode, with
ideal clocks, scan flops swapped in and the 16 chains stitched. The run is
``make place-mfa_port`` at commit fa4343b, in ``build/mfa_port/place``.

1. Size
=======

The cell count decides the size parameter, because the planned size counts
cells as placed, after placement and its repair and before the clock tree. The
counts are given in the following table.

=======================================  =========
Figure                                   Value
=======================================  =========
Cells after synthesis                    20,327
Cells placed and repaired                22,566
Flops (all scan flops, 16 chains)        4,384
Longest chain                            274
SLVT share of placed cells               1.97%
Cell area                                3,265 um2
Utilization (cells, taps, macros)        52.8%
=======================================  =========

At the largest allowed value of ``TRIBUTARIES`` the partition comes to 22,566
placed cells, within 2% of the planned 23,000, so the parameter stays at 80.

2. Timing
=========

The stages of the run gave the slacks in the following table.

==========================  ========  ========  ==============
Stage                       WNS (ps)  TNS (ps)  Hold (ps)
==========================  ========  ========  ==============
Global placement            +66.7     0         -24.1
Resized and buffered        +69.0     0         -24.1
Timing repair               +68.1     0         +5.5
==========================  ========  ========  ==============

The worst path after repair is the justification sideband's tributary register
to its east port (``u_slot_tagger.tdm_jc_trib[1]`` to ``tdm_jc_trib[1]``), with
an inverter of fanout 5 and the port buffer against the 540 ps output budget::

    0.0  108.4  u_slot_tagger.tdm_jc_trib[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   71.5  179.8  _20523_/Y (INVx1_ASAP7_75t_SL)
   72.8  252.6  output444/Y (BUFx2_ASAP7_75t_L)
  -540.0  321.9  output external delay
               68.1  slack (MET)

An earlier revision of the RTL missed by 26 ps at global placement, on the
slot checker's 7-to-80 decode of the updated slot into 80 mismatch-flag
enables, which the placed revision no longer shows. Keeping the line pins
between the two corner SRAMs took the worst slack at global placement from
+8.7 ps to +66.7 ps.

3. Not checked
==============

Clocks are ideal, so hold and the clock-gate timing are not yet meaningful.
The grid's drop share was not measured in this run, and the west band is
mostly empty because the placer pulls the line-side logic into the first bank
channel.
