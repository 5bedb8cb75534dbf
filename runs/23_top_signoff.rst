.. ---------------------------------------------------------------------------
.. 23_top_signoff.rst : first sign-off of the routed top
.. ---------------------------------------------------------------------------

======================================
Run 23: first sign-off of the top
======================================

The routed database of run 22, with its markers, was written as
``build/vellum_mfa/final/vellum_mfa.def`` and streamed with the partition's
GDS into ``vellum_mfa.gds``. Sign-off ran the layout, timing and structural
checks with ``--only``, since the route had not closed and the session had no
time for the function, power and deck checks::

    signoff run signoff/vellum_mfa.toml -j 6 --only lock,size,structure,crossings,
      placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,
      electrical,sdc,constrained,exceptions,levels --out build/signoff/vellum_mfa

It took 13 minutes and ended ``SIGNOFF FAIL``. The checks came out as the
following table gives.

============  =======  ======================================================
Check         Result   Figure
============  =======  ======================================================
lock          pass
size          pass     4,955 cells in the netlist (4,944 logic)
structure     pass     ``apb_paddr[1:0]`` listed as unread
crossings     pass     87 crossings: resets, APB handshake and held data
placement     pass     19,992 cells, 2,256 um2, 80.6% with the partitions
macros        pass
grid          pass
clocks        pass     latency 929 ps at SS, skew 126 ps, port skew 16 ps
sdc           pass
constrained   pass
exceptions    pass
corners       pass
parasitics    fail     3 of 24,970 nets open
routing       fail     24,490 markers, 11,963 shorts, 3 opens
slack         fail     setup -152.7 ps (func, SS, 670 ends), hold -14.1 ps (FF)
electrical    fail     ``test_mode`` slew 2.14 ns at the partitions, 129
                       ports without a buffer, 10 pins over capacitance
levels        fail     the partition's GDS was not judged by a run of its own
============  =======  ======================================================

The worst setup paths at SS are the relay of port 3 into its own control
clock gate (-153 ps), the relay of port 5 into the request clock gate of its
feed (-149 ps), relay 5 to feed 5 on ``port_cfg_wdata`` (-136 ps) and the line
inputs of partition 1 (-113 ps). At TT and FF setup holds (+58 and +114 ps).

The following were not run: design, bench, coverage, mutants, gatesim,
equiv, rtl, frozen, power, ir, drc, lvs, rebuilt, goals, faults and record.
