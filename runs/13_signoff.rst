.. ---------------------------------------------------------------------------
.. 13_signoff.rst : whole sign-off of the routed partition
.. ---------------------------------------------------------------------------

==============================================
Run 13: whole sign-off of the routed partition
==============================================

The sign-off ran on the final DEF and GDS of the partition
(``build/mfa_port/final``) with the synthesized netlist, eight jobs on eight
pinned cores, in about 28 minutes. Its verdict is SIGNOFF OPEN: 26 checks
pass, and the one item left stands in ``signoff/pending``. The command is
``signoff run signoff/mfa_port.toml -j 8 --record --out build/signoff/mfa_port``.

1. First run
============

The first whole run, on the routed database of an earlier tree, failed five
checks::

    fail port_skew/func/SS/core_clk: 0.089652 ns (at most 0.044445),
      u_mbist.start$_DFF_P_/CLK at 0.3512, mean 0.2615; 35 of 503 port registers over
    fail slew/func/SS: 3 pins over; worst rebuffer758/A 0.3265 ns (at most 0.32)
    fail constant_output: 24 constant outputs not listed under [[allow]]
    fail unread_input: 16 unread inputs not listed under [[allow]]
    fail pending/all: nothing fails under the pending row mfa_port:mutants:all

The causes and fixes were these:

* Port skew: the SRAM gate buffers loaded the tree net that also clocks the
  ungated port registers (run 10). The buffer now stands at the tap.
* Slew: the scan enable tree, built under case analysis, was never repaired
  for slew (runs 10 and 12). The test ports' nets are now repaired with their
  case analysis lifted, after the tree and again in the ECO.
* Constant outputs: 24 ``tdm_slot`` bits are the zero bits of each lane's
  number modulo 8, and 15 unread inputs are ``cfg_wdata[31:17]`` above the
  17-bit port registers. Both are listed under ``[[allow]]`` with that reason.
  The sixteenth unread input, ``test_mode``, stays open (section 3).
* Mutants: the testbench now catches every mutant, so the pending row went.
* Record: the run is made with ``--record``, which writes
  ``runs/signoff.csv``.

2. Result
=========

The checks gave the figures in the following table before and after the
fixes.

=================  ==========================  ==========================
Check              First run                   Last run
=================  ==========================  ==========================
slack              pass (+23.5 ps, +10.5 ps)   pass (+37.6 ps, +10.4 ps)
clocks             port skew 89.7 ps           pass (port skew 22.6 ps)
electrical         3 slew misses               pass
structure          40 unlisted ports           test_mode unread (open)
routing, drc, lvs  pass                        pass
power              10.85 mW                    10.18 mW
ir                 pass                        pass (0.23%)
mutants            stale pending row           pass
=================  ==========================  ==========================

The slack column gives setup and hold, both over all modes and corners.

3. Open
=======

``test_mode`` is a port of the partition with no load: the RTL's clock gates
take ``scan_en`` as their test enable, and nothing else reads it. Whether the
port should gate something or be listed as unread is a decision on the RTL,
so it stands in ``signoff/pending``.

4. Not checked
==============

The SRAMs have typical views only, so every path through them and their power
are estimates. The drop analysis fed the grid over the partition's own M6 pins
with ideal supplies. The DRC deck ran on 40 of the die's 200 windows.
