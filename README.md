# Vellum-MFA

Vellum-MFA is the ODU4 multiframe aligner and tributary-slot tagger of an OTN
switch line chip. Eight hardened line-port partitions (`mfa_port`), stacked in
one column, align 128-bit ODU4 words to the system frame and tag every byte
with its slot, tributary and class for the TDM slot switch. The top level
(`vellum_mfa`) adds the APB3 slave, the system frame flywheel, configuration
and alarm distribution, MBIST sequencing and test access. The design is in
ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C).

![mfa_port placed](doc/img/mfa_port_place.png)

**Status: release 1.1 (tag `v1.1`, commit d17e770); both levels signed off
from a clean clone and under the release bars, and every project check
passes (run 39).** Release 1.0 (tag `v1.0`, commit 4fd9df0) is the layout
before it. Run 39 (`runs/39_port_buffers_at_pins.rst`) put the top's
south-edge port buffers beside their pins and kept the placement repair's
cells in the strip, which closed the top's timing-model failure of run 38,
and mended the model check's reading of pin slack. One `make signoff` in a
clean clone then gave SIGNOFF PASS for `mfa_port` (29 passed) and
`vellum_mfa` (30 passed) and passed every project check, and
`signoff run --release` gave SIGNOFF PASS for both (29 and 30 passed). The
items still open stand in `signoff/pending` with their figures and causes.

![vellum_mfa routed](doc/img/vellum_mfa_route.png)

## RTL freeze

RTL freeze is declared on the RTL of commit efab194, the last change under
`rtl/`, after the whole sign-off runs of both levels. From here on an RTL
change needs a reason from a report, a review or a failing test. The
outlines are as the following table gives, measured on the final layouts of
runs 13 and 34. The top's channels were snapped down to their 10 um limit
after freeze (run 26), within the locked goal of 191,000 um2.

| Level | Die (um) | Die area (um2) | Core utilization |
|---|---|---|---|
| `mfa_port` | 193.59 x 98.01 | 18,973.8 | 52.8% placed, 54.6% final (target 53%) |
| `vellum_mfa` | 213.516 x 894.24 | 190,935 | 80.9% final, with the partitions |

## Targets and results

Each figure names the run that gave it; run records are in `runs/`. Run 39
is `make signoff` in a clean clone (commit c8fa379, with commits a76b74f,
a90e0fa and d17e770 pulled in before the steps that read them), which built
both levels from synthesis, signed each off and ran every project check.
The partition's layout repeats earlier runs exactly (its GDS has run 38's
bytes, its sign-off figures are run 35's), so rows that name run 35 hold
for it. Release 1.1 is run 39's build; release 1.0 (run 38) is the layout
before it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C, partition | 0.8889 ns, every mode and corner | setup +37.6 ps, hold +10.4 ps | sign-off, runs 35 and 39 |
| Clock, top level | 0.8889 ns, every mode and corner | setup +7.3 ps at SS (TT +162.0 ps, FF +219.4 ps); hold +8.2 ps at FF, met at every corner and mode | sign-off, run 39 |
| Top level route | no marker | 0 router markers; 0 deck markers on the default draw of windows and on seeds 1 and 2; LVS passes | sign-off and `make drc-seeds-vellum_mfa`'s commands, run 39 |
| Slew, top level | within the libraries' limits | no pin over at any corner | sign-off, run 39 |
| Partition size (placed cells) | about 23,000 | 23,522 at `TRIBUTARIES` = 80 | runs/10_clock_tree |
| Partition utilization | 53% | 52.8% placed, 54.6% final | runs/01, runs/13 |
| Top's own cells | about 14,000 | 18,448 final (clock trunk, port buffers, repair and scan repeaters) | run 39 |
| SLVT share | at most 32% | 1.04% partition, 15.17% top (final) | `make slvt-share`, run 39 |
| Gated flops | at least 90% | 98.9% partition, 96.9% top (final) | `make gated-flops`, run 39 |
| SRAM enables | only for valid words, never in idle | every access of the six SRAMs of each port is one that the specification calls for, none in the idle window, on the RTL and the final netlists | SRAM bench, `make sram-enables-netlist`, runs/04_mutants and run 39 |
| Sustained throughput | at least 0.727 words/cycle | 0.72774 | sign-off bench, workload run, run 39 |
| Peak throughput | 1.0 words/cycle | 1.0 | sign-off bench, peak run, run 39 |
| Latency sys_fp to first word | fixed, at most 8, equal in all eight | 6 cycles in the partition, 10 from the top's pins, equal in all eight on the final netlists | sign-off bench, `make latency-netlist`, run 39 |
| Partition static IR drop | 0.4% | 0.24% (with SRAM power, full-load window) | sign-off, runs 35 and 39 |
| Top static IR drop | 2.0% | 1.25% VDD, 1.35% VSS with the partitions at 15.71 mW | sign-off, run 39 |
| Static IR drop, both levels at 1.25 times full load | 3% | 1.98% (0.24% partition and 1.35% top, summed at full load, times 1.25) | `scripts/ir_map.py`, run 39 |
| Partition power, full load (typical) | planned 25 to 30 mW | 15.71 mW (estimate, 6.09 mW of it SRAM) | sign-off, runs 35 and 39 |
| Macro power, full load (typical) | planned 210 to 250 mW | 132.6 mW (estimate, the partitions at 15.71 mW each) | sign-off, run 39 |
| Standard-cell power, no port enabled | at most 15% of full load | 8.9% of the macro (7.27 of 81.81 mW) | `make power-loads`, run 39 |
| Standard-cell power, two ports of 20 tributaries | at most 40% of full load | 31.2% of the macro (25.52 of 81.81 mW) | `make power-loads`, run 39 |
| Flat timing, port skew | within 40 ps | 20.2 ps at SS, 31.8 ps at FF; flat setup +15.5 ps (SS), hold +10.4 ps (FF), every mode met | `make flat-timing`, run 39 |
| Timing models against their layout | no limit; allowance 15 ps better than the netlist | partition, in place at the top: every pin within +5.8 ps; top: every pin within +0.6 ps | `make model-timing`, run 39 |
| Top outline | at most 191,000 um2, channels at most 10 um | 190,935 um2; channels 9.99 um, side channels 9.936 and 9.99 um | runs/26, run 39 |
| Top clock, partitions' registers from the top's mean | within 40 ps | 20.2 ps at SS and 31.8 ps at FF (flat timing); sign-off's clock checks pass at every corner (latency 653.7 ps, clock slew 27.5 ps) | run 39 |
| Scan chains | at most 400 flops | 16 a partition, 137 at the top, longest 274, all shift on the final netlists | `make scan-shift`, run 39 |
| MBIST | passes on every SRAM | passes on the final netlists | `make latency-netlist`, run 39 |
| Mutants, general / control | 26 of 30 / 14 of 20 | partition 30 / 18 (run 35), top 28 / 20 (runs 37 and 39) | sign-off, runs 35, 37 and 39 |

## Open items

The following items are open, from the runs named; `signoff/pending` holds
the first, with its figure and cause.

- The hand-off SDC of the top reads hold 6.9 ps better at FF and setup
  13.3 ps better at SS than the committed constraints, since its port delays
  carry no derate (`doc/integration.rst`, section 3.1; run 39).
- Margins at the top: setup +7.3 ps at SS, hold +8.2 ps at FF (run 39).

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
