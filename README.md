# Vellum-MFA

Vellum-MFA is the ODU4 multiframe aligner and tributary-slot tagger of an OTN
switch line chip. Eight hardened line-port partitions (`mfa_port`), stacked in
one column, align 128-bit ODU4 words to the system frame and tag every byte
with its slot, tributary and class for the TDM slot switch. The top level
(`vellum_mfa`) adds the APB3 slave, the system frame flywheel, configuration
and alarm distribution, MBIST sequencing and test access. The design is in
ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C).

![mfa_port placed](doc/img/mfa_port_place.png)

**Status: run 40 (commit 78777e7 for the layout): the partition is signed
off again on the mended RTL; the top misses one hold end at FF by 7.1 ps
and is not signed off.** Run 40 (`runs/40_rtl_repairs.rst`) mended three
faults of the partition's RTL (the OMFI prediction after a byte of 80 or
more, the rest of a cut frame read as valid words, and slots whose sides
name the same tributary of 80 or more), made the tributary sweep enable
the slot state SRAM only after an MSI update, and laid both levels out
again from synthesis. `signoff run` gave SIGNOFF PASS for `mfa_port` (28
passed) and, for `vellum_mfa`, a hold miss of `line_valid[5]` into
partition 5 at FF; the items still open stand in `signoff/pending` and in
the open items below. Release 1.1 (tag `v1.1`, commit d17e770) is the
signed-off layout of the RTL before these repairs; release 1.0 (tag
`v1.0`, commit 4fd9df0) the one before it.

![vellum_mfa routed](doc/img/vellum_mfa_route.png)

## RTL freeze

RTL freeze was declared on the RTL of commit efab194. Since then the RTL
has changed in commits bf0d91e, ecdd4ad and f53f54f, each for a fault that
a testbench run now shows (runs `omfi_range`, `cut_read`, `msi_range` and
the SRAM enable bench) or that reading the sweep found; an RTL change still
needs a reason from a report, a review or a failing test. The outlines are
as the following table gives, measured on the final layouts of run 40.

| Level | Die (um) | Die area (um2) | Core utilization |
|---|---|---|---|
| `mfa_port` | 193.59 x 98.01 | 18,973.8 | 52.8% placed, 54.6% final (target 53%) |
| `vellum_mfa` | 213.516 x 894.24 | 190,935 | 80.9% final, with the partitions |

## Targets and results

Each figure names the run that gave it; run records are in `runs/`. Rows
that name run 39 are of the layout before the RTL repairs of run 40. Run 39
is `make signoff` in a clean clone (commit c8fa379, with commits a76b74f,
a90e0fa and d17e770 pulled in before the steps that read them), which built
both levels from synthesis, signed each off and ran every project check.
The partition's layout repeats earlier runs exactly (its GDS has run 38's
bytes, its sign-off figures are run 35's), so rows that name run 35 hold
for it. Release 1.1 is run 39's build; release 1.0 (run 38) is the layout
before it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C, partition | 0.8889 ns, every mode and corner | setup +21.8 ps, hold +10.9 ps | sign-off, run 40 |
| Clock, top level | 0.8889 ns, every mode and corner | missed: setup +2.6 ps at SS; hold -7.1 ps at FF on one end (`line_valid[5]`) | sign-off, run 40 |
| Top level route | no marker | 0 router markers; 0 deck markers on the default draw of windows and on seeds 1 and 2; LVS passes | sign-off and `make drc-seeds-vellum_mfa`'s commands, run 39 |
| Slew, top level | within the libraries' limits | no pin over at any corner | sign-off, run 39 |
| Partition size (placed cells) | about 23,000 | 23,522 at `TRIBUTARIES` = 80 | runs/10_clock_tree |
| Partition utilization | 53% | 52.8% placed, 54.6% final | runs/01, runs/13 |
| Top's own cells | about 14,000 | 18,448 final (clock trunk, port buffers, repair and scan repeaters) | run 39 |
| SLVT share | at most 32% | 2.10% partition, 11.62% top (final) | `make slvt-share`, run 40 |
| Gated flops | at least 90% | 98.9% partition, 96.9% top (final) | `make gated-flops`, run 39 |
| SRAM enables | only for valid words, never in idle | every access of the six SRAMs of each port, over every run of the SRAM bench, is one that the specification calls for; the sweep reads only after an MSI update, and no sweep read follows a swap, reset or MBIST alone (0 in `port_enable`, `core_reset`, `mbist`) | SRAM bench on the RTL of commit 62418ec, `make sram-enables-netlist` on run 40 |
| Sustained throughput | at least 0.727 words/cycle | 0.72774 | sign-off bench, workload run, run 39 |
| Peak throughput | 1.0 words/cycle | 1.0 | sign-off bench, peak run, run 39 |
| Latency sys_fp to first word | fixed, at most 8, equal in all eight | 6 cycles in the partition, 10 from the top's pins, equal in all eight on the final netlists | sign-off bench, `make latency-netlist`, run 39 |
| Partition static IR drop | 0.4% | 0.20% (with SRAM power, full-load window) | sign-off, run 40 |
| Top static IR drop | 2.0% | 1.25% VDD, 1.35% VSS with the partitions at 15.71 mW | sign-off, run 39 |
| Static IR drop, both levels at 1.25 times full load | 3% | 1.98% (0.24% partition and 1.35% top, summed at full load, times 1.25) | `scripts/ir_map.py`, run 39 |
| Partition power, full load (typical) | planned 25 to 30 mW | 15.92 mW (estimate) | sign-off, run 40 |
| Macro power, full load (typical) | planned 210 to 250 mW | 133.8 mW (estimate) | sign-off, run 40 |
| Standard-cell power, no port enabled | at most 15% of full load | 9.9% of the macro (8.20 of 82.51 mW) | `make power-loads`, run 40 |
| Standard-cell power, two ports of 20 tributaries | at most 40% of full load | 31.7% of the macro (26.13 of 82.51 mW) | `make power-loads`, run 40 |
| Flat timing, port skew | within 40 ps | 35.1 ps at SS; missed: flat func setup -6.0 ps at SS (hold +28.0 ps) | `make flat-timing`, run 40 |
| Timing models against their layout | no limit; allowance 15 ps better than the netlist | partition, in place at the top: every pin within +5.8 ps; top: every pin within +0.6 ps | `make model-timing`, run 39 |
| Top outline | at most 191,000 um2, channels at most 10 um | 190,935 um2; channels 9.99 um, side channels 9.936 and 9.99 um | runs/26, run 39 |
| Top clock, partitions' registers from the top's mean | within 40 ps | 20.2 ps at SS and 31.8 ps at FF (flat timing); sign-off's clock checks pass at every corner (latency 653.7 ps, clock slew 27.5 ps) | run 39 |
| Scan chains | at most 400 flops | 16 a partition, 137 at the top, longest 274, all shift on the final netlists | `make scan-shift`, run 39 |
| MBIST | passes on every SRAM | passes on the final netlists | `make latency-netlist`, run 39 |
| Mutants, general / control | 26 of 30 / 14 of 20 | partition 30 / 18 (run 35), top 28 / 20 (runs 37 and 39) | sign-off, runs 35, 37 and 39 |

## Open items

The following items are open; `signoff/pending` holds each with its figure
and cause. The targets table above gives the figures of run 39 where run 40
has none of its own; run 40's figures are in `runs/40_rtl_repairs.rst`.

- Top hold at FF: -7.1 ps on `line_valid[5]` into partition 5, in every
  mode (run 40), so the top is not signed off on the mended RTL.
- Flat timing (`make flat-timing`): func setup -6.0 ps at SS on run 40; the
  model check did not run after it.
- The hand-off SDC of the top reads hold better at FF and setup better at
  SS than the committed constraints, since its port delays carry no derate
  (`doc/integration.rst`, section 3.1; run 39).
- Mutant survivors without a new test: partition control mutant 101
  (`rtl/port_control.sv:45`, `control_reset` stuck at 0, run 40); top
  survivors at `rtl/port_control.sv:118`, `rtl/mbist_seq.sv:48` and
  `rtl/port_regs.sv:240` (a testbench run on commit 62418ec's files).
- The SRAM enable check lets a sweep read a flagged slot within 200 cycles
  of a map swap, although the RTL no longer reads after a swap alone, so a
  return of such reads would pass it.
- The runs `omfi_range`, `cut_read` and `msi_range` are outside the
  sign-off bench (at most 12 runs a level); `make ci` runs them.

## Use

The test command, which CI runs, is

    .ci/run

which installs what is missing and runs `make ci`: sign-off's lock, design,
bench, coverage and mutant checks at both levels, the partition's flow through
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
| `make signoff` | both levels to GDS, the sign-off command on each, the top's views, then the project's checks (`scripts/checks.mk`); from a clean checkout about three hours on 15 cores (runs 38 and 39) |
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
