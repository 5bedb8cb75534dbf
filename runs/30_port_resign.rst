.. ---------------------------------------------------------------------------
.. 30_port_resign.rst : partition signed off with its new configuration
.. ---------------------------------------------------------------------------

================================================
Run 30: partition signed off with its new config
================================================

After run 25 the partition's sign-off configuration gained the SRAM power
entry and the full-load power window (run 28) and the SRAM enable bench
(runs/04_mutants.rst, section 3). Its layout, GDS and RTL are those of runs
13 and 25. A whole run, ``signoff run signoff/mfa_port.toml -j 8 --record``
into ``build/signoff/mfa_port``, took 36 minutes and ended as follows::

    SIGNOFF PASS mfa_port: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The following table gives its figures beside those of run 25.

=============================  ================  ================
Figure                         Run 25            Run 30
=============================  ================  ================
Setup, SS                      +37.6 ps          +37.6 ps
Hold, FF                       +10.4 ps          +10.4 ps
Power, full-load window        10.18 mW          15.71 mW
SRAM power in it               (views only)      6.09 mW
Drop, worst rail               0.23%             0.24%
Port skew                      22.6 ps           22.6 ps
Mutants, main bench            29/30, 17/20      30/30, 18/20
Deck markers (40 windows)      0                 0
=============================  ================  ================

The top's run 29 counted each partition at the 10.18 mW of run 25, since it
ran before this one. A top run now counts them at 15.71 mW, which run 28
estimated on the top's layout of run 25 at a drop of 1.62%. No top run was
made after this one.
