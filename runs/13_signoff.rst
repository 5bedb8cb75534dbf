.. ---------------------------------------------------------------------------
.. 13_signoff.rst : whole sign-off of the routed partition
.. ---------------------------------------------------------------------------

==============================================
Run 13: whole sign-off of the routed partition
==============================================

The sign-off ran on the final DEF and GDS of the partition
(``build/mfa_port/final``) with the synthesized netlist, eight jobs on eight
pinned cores, in about 28 minutes. Its verdict was SIGNOFF OPEN: 26 checks
pass, and one item stood in ``signoff/pending``. The command is
``signoff run signoff/mfa_port.toml -j 8 --record --out build/signoff/mfa_port``.
A last run on the same database, with ``-j 6``, gave SIGNOFF PASS (section
3).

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

3. Last run
===========

``test_mode`` is a port of the partition with no load: the RTL's clock gates
take ``scan_en`` as their test enable, and in capture the port gate opens
through ``port_en``, which comes from a scan flop of the feed, so nothing in
the partition needs it. It is now listed under ``[[allow]]`` with that reason,
and the pending row is removed. The run
``signoff run signoff/mfa_port.toml -j 6 --record --out build/signoff/mfa_port``
on the same final database then ended::

    PASS  structure    7 of 7 items passed, 48 s
    PASS  slack        54 of 54 items passed, 508 s
    PASS  clocks       15 of 15 items passed, 1004 s
    PASS  ir           2 of 2 items passed, 1439 s
    PASS  mutants      2 of 2 items passed, 1776 s
    figures: ... power_mw=10.178 setup_slack_ns=0.037594 hold_slack_ns=0.010409
    SIGNOFF PASS mfa_port: 27 passed; not applicable: frozen, antenna, rebuilt,
      levels, goals, faults, record

4. Not checked
==============

The SRAMs have typical views only, so every path through them and their power
are estimates. The drop analysis fed the grid over the partition's own M6 pins
with ideal supplies. The DRC deck ran on 40 of the die's 200 windows.
