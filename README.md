# Vellum-MFA

Vellum-MFA is the ODU4 multiframe aligner and tributary-slot tagger of an OTN
switch line chip. Eight hardened line-port partitions (`mfa_port`), stacked in
one column, align 128-bit ODU4 words to the system frame and tag every byte
with its slot, tributary and class for the TDM slot switch. The top level
(`vellum_mfa`) adds the APB3 slave, the system frame flywheel, configuration
and alarm distribution, MBIST sequencing and test access. The design is in
ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C).

![mfa_port placed](doc/img/mfa_port_place.png)

**Status: signed off (run 42).** One `make signoff` from a clean checkout
of commit 7c35d53 (`runs/42_chain_corners.rst`) rebuilt both levels to GDS
and gave SIGNOFF PASS for `mfa_port` (28 passed) and for `vellum_mfa` (29
passed), and every project check passed. No release has been cut from this
layout; the last release, 1.1 (tag `v1.1`, commit d17e770), is a layout of
an earlier RTL.

![vellum_mfa routed](doc/img/vellum_mfa_route.png)

## RTL freeze

RTL freeze was declared on the RTL of commit efab194. Since then the RTL
has changed in commits bf0d91e, ecdd4ad and f53f54f, each for a fault that
a testbench run now shows (runs `omfi_range`, `cut_read`, `msi_range` and
the SRAM enable bench) or that reading the sweep found; an RTL change still
needs a reason from a report, a review or a failing test. The outlines are
as the following table gives, measured on the final layouts of run 42.

| Level | Die (um) | Die area (um2) | Core utilization |
|---|---|---|---|
| `mfa_port` | 193.59 x 98.01 | 18,973.8 | 55.0% final (target 53% +- 3) |
| `vellum_mfa` | 213.516 x 894.24 | 190,935 | 80.9% final, with the partitions |

## Targets and results

Each figure names the run that gave it; run records are in `runs/`. Run
42 is the one `make signoff` of commit 7c35d53 from a clean checkout, each
sign-off run with `--record`. Rows that name an earlier run are of a
layout before it and were not measured again.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C, partition | 0.8889 ns, every mode and corner | setup +6.3 ps, hold +11.2 ps | sign-off, run 42 |
| Clock, top level | 0.8889 ns, every mode and corner | setup +32.6 ps at SS, hold +14.5 ps at FF | sign-off, run 42 |
| Top level route | no marker | 0 router markers; deck check passes on its default draw of windows at both levels, and on seeds 1 and 2 of the top; the partition's GDS is byte for byte run 41's, on which seeds 1 and 2 passed; LVS passes | sign-off and `make drc-seeds-vellum_mfa`, run 42; `make drc-seeds-mfa_port`, run 41 |
| Slew, top level | within the libraries' limits | no pin over at any corner; clock slew 30.0 ps | sign-off, run 42 |
| Partition size (placed cells) | about 23,000 | 23,522 at `TRIBUTARIES` = 80 | runs/10_clock_tree |
| Partition utilization | 53% | 55.0% final | `make utilization`, run 42 |
| Top's own cells | about 14,000 | 18,435 final (clock trunk and chains, port buffers, repair and scan repeaters) | run 42 |
| SLVT share | at most 32% | 1.61% partition, 13.24% top (final) | `make slvt-share`, run 42 |
| Gated flops | at least 90% | 98.9% partition, 96.9% top (final) | `make gated-flops`, run 42 |
| SRAM enables | only for valid words, never in idle | every access of the six SRAMs of each port, over every run of the SRAM bench, is one that the specification calls for; a sweep read needs an MSI update that changed a mismatch flag or an accepted MSI within 200 cycles, and a swap, reset or MBIST alone allows none | SRAM bench on the RTL of commit 0df8d72, `make sram-enables-netlist` on run 42 |
| Sustained throughput | at least 0.727 words/cycle | 0.72774 | sign-off bench, workload run, run 42 |
| Peak throughput | 1.0 words/cycle | 1.0 | sign-off bench, peak run, run 42 |
| Latency sys_fp to first word | fixed, at most 8, equal in all eight | 6 cycles in the partition, 10 from the top's pins, equal in all eight on the final netlists | sign-off bench, `make latency-netlist`, run 42 |
| Partition static IR drop | 0.4% | 0.15% on each rail (with SRAM power, full-load window) | sign-off, run 42 |
| Top static IR drop | 2.0% | 1.30% VDD, 1.39% VSS with the partitions at 16.00 mW | sign-off, run 42 |
| Static IR drop, both levels at 1.25 times full load | 3% | 1.92% (0.15% partition and 1.39% top, summed at full load, times 1.25) | `scripts/ir_map.py`, run 42 |
| Partition power, full load (typical) | planned 25 to 30 mW | 16.00 mW (estimate) | sign-off, run 42 |
| Macro power, full load (typical) | planned 210 to 250 mW | 134.6 mW (estimate) | sign-off, run 42 |
| Standard-cell power, no port enabled | at most 15% of full load | 9.7% of the macro (8.02 of 82.84 mW) | `make power-loads`, run 42 |
| Standard-cell power, two ports of 20 tributaries | at most 40% of full load | 31.4% of the macro (26.05 of 82.84 mW) | `make power-loads`, run 42 |
| Flat timing, port skew | within 40 ps | 28.0 ps at SS, 34.1 ps at FF; flat func setup +30.4 ps at SS, hold +12.6 ps at FF | `make flat-timing`, run 42 |
| Timing models against their layout | no limit; allowance 15 ps better than the netlist | partition, in place at the top: every pin within +6.0 ps; top: every pin within +0.6 ps | `make model-timing`, run 42 |
| Top outline | at most 191,000 um2, channels at most 10 um | 190,935 um2; channels 9.99 um, side channels 9.936 and 9.99 um | runs/26, run 39 |
| Top clock, partitions' registers from the top's mean | within 40 ps | 28.0 ps at SS, 34.1 ps at FF (flat timing); sign-off's clock checks pass at every corner (mean latency 657.6 ps at SS, port registers 24.4 ps apart) | run 42 |
| Scan chains | at most 400 flops | 16 a partition, 137 at the top, longest 282, all shift on the final netlists | `make scan-shift`, run 42 |
| MBIST | passes on every SRAM | passes on the final netlists | `make latency-netlist`, run 42 |
| Mutants, general / control | 26 of 30 / 14 of 20 | partition 30 / 19 with the SRAM bench (96.7% / 90.0% by its own bench), top 28 / 20 | sign-off, run 42 |

## Open items

The following items are open; `signoff/pending` holds each with its figure
and cause.

- The hand-off SDC of the top reads setup better at SS and hold better at
  FF than the committed constraints, since its port delays carry no derate
  (`doc/integration.rst`, section 3.1; run 42).
- Three mutant survivors have no test that can catch them: partition
  control mutant 101 (`rtl/port_control.sv:45`, `control_reset` stuck at
  0), and top survivors at `rtl/port_control.sv:118` and
  `rtl/mbist_seq.sv:48`. Each changes the logic only where the top's reset
  sequence never leads; `tb/README.rst` gives the reasoning, and a digest
  of every top-level output, cycle by cycle over every run, equalled the
  unmutated RTL's for each. A clear decode of a TRIB_STATUS JC bit stuck on
  for a tributary outside `jc_swap`'s read slices of ports 1 to 7, or one
  whose JC bit the run never sets, would also pass.
- The SRAM enable check allows a sweep read up to 200 cycles after an MSI
  update, where the specification bounds the sweep at 128 cycles.
- The runs `meet`, `omfi_range`, `cut_read`, `msi_range` and `jc_reset`
  are outside the sign-off bench (at most 12 runs a level); `make ci` runs
  them. Of the runs in `tb/runs.txt`, only `jc_reset` catches a slot tagger
  whose last two JC sideband stages take no reset (`tb/README.rst`,
  section 3).
- No release has been cut from run 42's layout (release 1.1 remains the
  last release).

## Use

The test command, which CI runs, is

    .ci/run

which installs what is missing and runs `make ci`: sign-off's lock, design,
bench, coverage and mutant checks at both levels, every testbench run in the
simulator, the partition's flow through
placement with its checks, equivalence of the placed netlist to the RTL, the
early constraint check and the project's script tests.

| Target | Result |
|---|---|
| `make synth-mfa_port`, `make place-mfa_port` | partition netlist and placed DEF in `build/mfa_port/` |
| `make synth-vellum_mfa`, `make place-vellum_mfa` | top netlist and placed DEF in `build/vellum_mfa/` |
| `make ci-flow` | placed partition held to its constraints, macros, legality and supplies |
| `make views-mfa_port` | partition to GDS and its views in `build/mfa_port/views/` |
| `make final-vellum_mfa` | top level to GDS in `build/vellum_mfa/final/`, on the partition's views |
| `make views-vellum_mfa` | the top's views in `build/vellum_mfa/views/`; `VELLUM_VIEW_LAYOUT=DIR` takes another routed layout |
| `make handoff-sdc-mfa_port`, `make handoff-sdc-vellum_mfa` | stand-alone SDC of each mode and corner, part of the views |
| `make model-timing` | each level's timing model against its netlist and SPEF (`scripts/checks.mk`) |
| `make project-checks` | the project's own checks of both levels (`scripts/checks.mk`), among them `sram-enables-netlist`, `power-loads`, `flat-timing` and `model-timing` |
| `make image-routed-vellum_mfa` | the picture of the routed top in `doc/img/vellum_mfa_route.png` |
| `make signoff` | both levels to GDS, the sign-off command on each, the top's views, then the project's checks (`scripts/checks.mk`); from a clean checkout 55 minutes on 15 cores with `SIGNOFF_CORES=12` (run 42); `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv` |
| `make drc-seeds-mfa_port`, `make drc-seeds-vellum_mfa` | the deck check on two further draws of windows (seeds 1 and 2) of the GDS in `build/`, each in `build/signoff/LEVEL.drc-seedN` |
| `make model` | regenerates `tests/cases/` from the reference model |
| `make -f tools/sim.mk bench-verilator` | every testbench run |

`build/` may be a link to a folder outside the checkout.

## Tools

The project needs the machine's sign-off command `signoff`, Verilator,
OpenROAD with OpenSTA, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts. Synthesis,
the router, the simulator and equivalence checking are named, with versions and
the steps each runs, in `tools/README.rst`.

## Documents

- `doc/specification.rst`: the specification with floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and behaviour of both levels
- `doc/design_review.rst`: the review of the plan and what covers each finding
- `doc/integration.rst`: notes for chip integration
