# Vellum-MFA

Vellum-MFA is the ODU4 multiframe aligner and tributary-slot tagger of an OTN
switch line chip. Eight hardened line-port partitions (`mfa_port`), stacked in
one column, align 128-bit ODU4 words to the system frame and tag every byte
with its slot, tributary and class for the TDM slot switch. The top level
(`vellum_mfa`) adds the APB3 slave, the system frame flywheel, configuration
and alarm distribution, MBIST sequencing and test access. The design is in
ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C).

![mfa_port placed](doc/img/mfa_port_place.png)

**Status: not signed off.** The partition `mfa_port` is routed to GDS and
its whole sign-off run ended in SIGNOFF PASS (`runs/13_signoff.rst`). The top
level `vellum_mfa` is placed with its clock tree, but its route has not closed
and its partial sign-off fails (`runs/23_top_signoff.rst`). Open items stand
in `signoff/pending`, and RTL freeze is not declared.

## Targets and results

Each figure names the run that gave it; run records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C, partition | 0.8889 ns, every mode and corner | setup +37.6 ps, hold +10.4 ps | sign-off, runs/13_signoff |
| Clock, top level | 0.8889 ns | setup -116 ps after the tree (routing not closed) | runs/21_top_clock_tree |
| Partition size (placed cells) | about 23,000 | 23,522 at `TRIBUTARIES` = 80 | runs/10_clock_tree |
| Partition utilization | 53% | 53.1% placed, 54.6% final | runs/01, runs/13 |
| Top's own cells (placed) | about 14,000 | 16,476, of which about 4,700 port buffers | runs/21_top_clock_tree |
| SLVT share | at most 32% | 1.04% partition (final), 5.42% top | `make slvt-share` on the final partition and the top's tree |
| Gated flops | at least 90% | 98.9% partition, 96.9% top | `make gated-flops`, same inputs |
| Sustained throughput | at least 0.727 words/cycle | 0.72774 | sign-off bench, workload run |
| Peak throughput | 1.0 words/cycle | 1.0 | sign-off bench, peak run |
| Latency sys_fp to first word | fixed, at most 8, equal in all eight | 6 cycles in the partition, 10 from the top's pins, equal in all eight | sign-off bench (RTL), `make latency-netlist` on placed netlists |
| Partition static IR drop | 0.4% | 0.23% | sign-off, runs/13_signoff |
| Top static IR drop | 2.0% | not measured (top not routed) | |
| Partition power, full load (typical) | estimate 25 to 30 mW | 10.18 mW | sign-off, runs/13_signoff |
| Power, no port enabled | at most 15% of full load | 3.5% (partition, placed, 10 us window) | `make power-loads`, placed partition |
| Power, two ports of 20 tributaries | at most 40% of full load | not measured at the top | |
| Scan chains | at most 400 flops | 16 chains, longest 274, all shift | `make scan-shift` on the final partition |
| Mutants, general / control | 26 of 30 / 14 of 20 | partition 29 / 15, top 28 / 20 | runs/04_mutants |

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
| `make signoff` | both levels to GDS, the sign-off command on each, then the project's checks (`scripts/checks.mk`) |
| `make model` | regenerates `tests/cases/` from the reference model |
| `make -f tools/sim.mk bench-verilator` | every testbench run |

`build/` may be a link to a folder outside the checkout.

## Tools

The project needs the machine's sign-off command `signoff`, Verilator,
OpenROAD, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts. Synthesis,
the router, the simulator and equivalence checking are named, with versions and
the steps each runs, in `tools/README.rst`.

## Documents

- `doc/specification.rst`: the specification with floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and behaviour of both levels
- `doc/design_review.rst`: the review of the plan and what covers each finding
- `doc/integration.rst`: notes for chip integration
