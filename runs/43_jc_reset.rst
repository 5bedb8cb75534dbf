.. ---------------------------------------------------------------------------
.. 43_jc_reset.rst : a core reset against the JC sideband
.. ---------------------------------------------------------------------------

==============================================================
Run 43: a testbench run with a core reset against the sideband
==============================================================

With ``jc_go5 <= 1'b0`` removed from the reset branch of
``rtl/slot_tagger.sv`` (line 201), every run of the testbench passed at the
top's ports. No run started a data path reset while a JC sideband was in the
last stage of the tag pipeline, and only then does the change show: the
stage keeps the sideband through the reset and gives it, alone, in the first
cycle out of reset. This run adds the run ``jc_reset`` and a bench check that
the reset met the pipeline where it must. The RTL and the layout are those of
run 42; nothing was laid out or signed off again.

The work was done in a clone of commit 12fe132
(``/var/cache/vellum-mfa/i29``), with the bench built by
``make bench-verilator``.

1. The run
==========

``model/gen_cases.py`` writes ``tests/cases/jc_reset.txt``. Port ``p`` reads
at the largest RATE.FRACTION that reads word 717 in cycle 986 - p of the
cadence, from 47,704 for port 0 to 48,046 for port 7, so the sidebands of the frame read
at pulse 6 leave the ports in eight cycles in a row, port 7 first. A core
reset is timed so that the data path reset begins in the cycle before port
3's sideband is due. A ``jccut`` record lists the ports in the order of
their sidebands; at the end of the run the bench fails unless the ports
before some port gave their sideband of pulse 6 and none from it on did. The
ports are enabled again at pulse 8, and the run goes on to pulse 14.

The delay from the core reset action to the data path reset was read from a
build of the bench with a probe bound to each slot tagger, printing its
reset, ``jc_go4``, ``jc_go5`` and ``tdm_jc_valid``. With no delay counted,
the data path reset began in cycle 9881, 8 cycles after the cycle aimed at,
and the check failed: "pulse 6: reset after the last sideband (port 0)".
With the 8 cycles counted (``CORE_RESET_DELAY``) the reset begins in cycle
9873, in which port 3's ``jc_go5`` and port 2's ``jc_go4`` are 1, and the
bench prints "pulse 6: the reset held the sideband of port 3 in the tag
pipeline".

2. Mutants
==========

Each mutant was applied to a copy of one RTL file and the bench built from
it; the SRAM bench was not run with them.

==========================  ==========================  ==================================================
Place                       Change                      Result
==========================  ==========================  ==================================================
``rtl/slot_tagger.sv:201``  ``jc_go5`` takes no reset   ``jc_reset`` fails, cycle 12829: "port 3: outputs
                                                        not 0 while tdm_valid is 0"; the other 16 runs of
                                                        ``tb/runs.txt`` pass
``rtl/slot_tagger.sv:130``  ``jc_go4`` takes no reset   ``jc_reset`` fails, cycle 12830: "port 2: outputs
                                                        not 0 while tdm_valid is 0"; the other 16 runs
                                                        pass
``rtl/read_side.sv:336``    ``jc_go`` takes no reset    ``jc_reset`` passes (only this run was made); no
                                                        output can show it (``tb/README.rst``, section
                                                        2.4)
==========================  ==========================  ==================================================

3. The check on bad cases
=========================

Four copies of the case, each with one fault, were run on the unmutated RTL
and deleted afterwards. Each ended the run as a failure.

=======================================  =====================================================
Fault                                    Bench message
=======================================  =====================================================
Core reset action 8 cycles later         pulse 6: reset after the last sideband (port 0)
Core reset action 8 cycles earlier       pulse 6: reset before the first sideband (port 7)
Ports 4 and 0 swapped in ``jccut``       pulse 6: sideband of port 4 after the cut at port 0
``jccut`` record with 4 fields           jccut record with 4 of 9 fields
=======================================  =====================================================

4. Results
==========

- ``make bench-verilator``: all 17 runs of ``tb/runs.txt`` and the 6 runs of
  the SRAM bench pass (2 min 34 s with ``SIM_THREADS=4``).
- ``make bench-sim BENCH_RUNS=+test=jc_reset SRAM_RUNS=``: ``jc_reset``
  passes in the four-state simulator, with the reset at port 3 as in
  Verilator.
- ``python3 model/gen_cases.py`` writes every other case file byte for byte
  as committed.
- CI (``.ci/run`` with an empty HOME, ``CI_CORES=8``) passed on a clean
  clone of commit 6776be7 in 23.0 minutes, exit 0, with ``jc_reset`` among
  its runs.

Not run: sign-off (its bench takes the first twelve runs, and ``jc_reset`` is
not among them) and the layout, which this run does not change.
