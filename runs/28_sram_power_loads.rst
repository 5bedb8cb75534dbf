.. ---------------------------------------------------------------------------
.. 28_sram_power_loads.rst : SRAM power, drop and the three power loads
.. ---------------------------------------------------------------------------

==================================================
Run 28: SRAM power, drop and the three power loads
==================================================

The sign-off power check of run 25 gave the partition 10.18 mW, with only the
SRAM views' own power and over the whole workload run, of which the first
58 us is configuration. The power loads judged each level alone, took port
0's activity for the other seven partitions and cut the full-load window to
10 us. This run puts the specified SRAM power into the power and drop
analysis, takes both over the full-load window, and measures the three loads
over the whole macro. Every run below was on the final layouts of runs 12
(partition) and 24 (top level), at the typical corner.

1. SRAM power in sign-off
=========================

The partition's configuration now takes power over the workload run's
full-load window (``full_load_start_ns`` to ``full_load_end_ns``, 57.8 to
148.8 us). A first run with the window alone measured what the views give
over it::

    signoff run signoff/mfa_port.toml -j 2 --only power,ir --out build/signoff/port_power_window

    PASS  power        3 of 3 items passed, 1669 s
            note: activity is counted from 57845.2 to 148834 ns of the run's 152812
    figures: power_mw=15.032

Each bank's view gave 1.283 to 1.292 mW (mean 1.287 mW) and each 128x64
view 0.134 to 0.135 mW, against 1.456 mW and 0.001 to 0.002 mW by the
specification's figures at their rates. The difference for a bank, 0.169 mW,
is entered for ``fakeram_256x128``, and nothing for the 128x64 SRAMs. A first
entry of 0 mW for ``fakeram7_128x64`` stopped both checks::

    error run: power.macro_mw: fakeram7_128x64 must be a macro of the layout, with a power above zero

so that entry is left out. The run with the bank figure gave::

    signoff run signoff/mfa_port.toml -j 2 --only power,ir --out build/signoff/port_power

    PASS  power        3 of 3 items passed, 1156 s
    PASS  ir           2 of 2 items passed, 1259 s
    drop/VDD  0.16229 % (at most 0.4), 1.14 mV at clkbuf_leaf_35__05025_ (50.328, 89.91)
    drop/VSS  0.23629 % (at most 0.4), 1.65 mV at u_port_control.u_port_gate.u_icg (107.946, 48.6)
    figures: power_mw=15.708

The worst drops stay where they were, away from the banks. The average drop
on VDD rose from 63.3 to 63.5 uV.

The top level's configuration takes the same window and enters no SRAM
power, since each partition counts there with its own run's figure. Its
power check took no figure from the partition's report of the ``--only
power,ir`` run placed in ``build/signoff/mfa_port``, which says PARTIAL, and
counted the partitions at 0 mW (8.77 mW in all, ``build/signoff/top_power``).
In run 25 it took the 10.18 mW of a whole run that passed. A copy of the configuration outside the
repository (``build/demo/vellum_mfa.toml``) then gave each partition its
15.708 mW as ``macro_mw.mfa_port``, the figure that a whole partition run
will pass on::

    signoff run build/demo/vellum_mfa.toml -j 1 --only power,ir --out build/signoff/top_power_demo

    PASS  power        4 of 4 items passed, 317 s
    drop/VDD  1.6196 % (at most 2), 11.3 mV at hold31242 (213.111, 801.63)
    drop/VSS  1.4654 % (at most 2), 10.3 mV at output2471 (213.057, 801.36)
    figures: power_mw=134.44

The figures before and after are given in the following table.

============================  ==================  ==================
Figure                        Run 25              Run 28
============================  ==================  ==================
Partition power               10.18 mW            15.71 mW
Partition SRAM power          3.77 mW             6.09 mW
Partition drop, VDD / VSS     0.14% / 0.23%       0.16% / 0.24%
Top level power               87.72 mW            134.44 mW
Top level's own cells         6.29 mW             8.77 mW
Top level drop, VDD / VSS     1.05% / 1.02%       1.62% / 1.47%
============================  ==================  ==================

The top level's drop rose mostly with its own cells' power over the window,
since its worst nodes are the hold and output buffers at the east edge
(8.77 mW and 1.54% on VDD with the partitions at 0 mW). The drop maps
were drawn by ``scripts/ir_map.py`` from ``build/signoff/port_power`` and
``build/signoff/top_power_demo`` into ``doc/img``::

    ir_map mfa_port: worst drop 0.236% on VSS at full load
    ir_map vellum_mfa: worst drop 1.620% on VDD at full load
    ir_map mfa_port+vellum_mfa: PASS  summed worst drop 1.856% at full load,
      2.320% at 1.25 times full load (limit 3.0%)

2. Power loads
==============

The power loads script was reworked. For each load it runs the testbench
once on the final netlists of both levels, with the simulator counting the
activity of every net below ``dut`` from the window's start to the end of the
run, which is ended just after the window. The windows come from runs of
the same tests on the RTL, and the netlist run must print the same figures.
The top level's activity goes onto the top's netlist, and each partition
instance's onto the partition netlist, in one timer session a level. The
verdict is on the sums over the whole macro. The target was run as::

    make power-loads CHECK_PORT_NETLIST=build/mfa_port/final/mfa_port.v \
      CHECK_PORT_DEF=build/mfa_port/final/mfa_port.def \
      CHECK_PORT_SPEF=build/mfa_port/views/mfa_port.spef

Two earlier attempts did not finish. The first was ended by a signal from
outside the script after its full-load run (``build/checks/power_loads_terminated``).
The second stopped the wrapper 1 ps after the window's printed end, but the
testbench prints its figures to 0.1 ns and printed ``full_load_end_ns`` later,
so the check failed as it should::

    power_loads vellum_mfa+8xmfa_port: FAIL  cannot run: run workload on the
      netlists gives full_load_end_ns None, not 148834.1 as on the RTL

The wrapper now ends the run 0.1 ns after the window. The third run, in
``build/checks/power_loads``, printed::

    power_loads window full: run workload, 57845.2 to 148834.1 ns, simulated in 829 s
    power_loads window idle: run power, 15395.3 to 20061.7 ns, simulated in 46 s
    power_loads window two_ports: run power, 23561.3 to 31726.5 ns, simulated in 136 s
    power_loads level vellum_mfa: full 8.742 mW, idle 2.505 mW (28.7%), two ports 3.512 mW (40.2%)
    power_loads level g_port[0].u_port: full 9.718 mW, idle 0.737 mW (7.6%), two ports 9.795 mW (100.8%)
    power_loads level g_port[2].u_port: full 9.715 mW, idle 0.730 mW (7.5%), two ports 0.731 mW (7.5%)
    power_loads SRAM fakeram_256x128: 32 instances, accesses per cycle at full load 0.3639 to 0.3639
    power_loads vellum_mfa+8xmfa_port: PASS  whole macro, standard cells: full 86.86 mW,
      no port 8.36 mW (9.6%, limit 15%), two ports 27.43 mW (31.6%, limit 40%)

Every net of both netlists had activity. The eight partitions draw 9.70 to
9.82 mW at full load, 0.73 to 0.74 mW with no port and, in the two-port load,
9.79 and 9.74 mW on ports 0 and 1 and 0.73 mW on the others. The figures
before and after are given in the following table.

==============================  =========================  ==================
Figure                          Run 25 (port 0 copied,     Run 28
                                10 us at full load)
==============================  =========================  ==================
Macro, full load                82.3 mW                    86.86 mW
Macro, no port enabled          7.8 mW (9.4%)              8.36 mW (9.6%)
Macro, two ports                26.0 mW (31.6%)            27.43 mW (31.6%)
Top level alone, no port        28.6%                      28.7%
Top level alone, two ports      40.1%                      40.2%
==============================  =========================  ==================

The top level's own cells would miss both limits if judged alone, because
its clock tree, relays and feeds keep running, but the requirement is on the
whole macro, which meets both. No per-port gating of the top level was
therefore worked out. The chip enables give 0.3639 accesses a cycle for
every bank, as derived, and 0.0015 and 0.0020 for the two 128x64 SRAMs over
this window, 46.62 mW of SRAM over the macro by the specification's figures.

The script was seen to fail on a missing DEF (``cannot run: DEF
build/vellum_mfa/final/missing.def does not exist``), and its tests cover a
truncated activity file and a share over its limit. The drop script's tests
cover a summed drop over 3% and an unparsed voltage file.

3. Not checked
==============

The top level's figures rest on the layout of run 25, which is to be
replaced, and on its configuration copy with the partition's figure entered
by hand. The partition's SRAM figures rest on the specification's values and
typical-only views, so every power and drop figure here is an estimate.
MBIST, which runs all 48 SRAMs at one access per cycle, was not analysed.
