# Vellum-MFA

Vellum-MFA is the ODU4 multiframe aligner and tributary-slot tagger of an OTN
switch line chip. Eight hardened line-port partitions (`mfa_port`), stacked in
one column, align 128-bit ODU4 words to the system frame and tag every byte
with its slot, tributary and class for the TDM slot switch. The top level
(`vellum_mfa`) adds the APB3 slave, the system frame flywheel, configuration
and alarm distribution, MBIST sequencing and test access. The design is in
ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C).

![mfa_port placed](doc/img/mfa_port_place.png)

**Status: not signed off.** Both levels are placed; the whole sign-off has not
passed at either level. Open items stand in `signoff/pending`.

## Targets and results

Each figure names the run that gave it; run records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C | 0.8889 ns | WNS +68.1 ps at placement, ideal clocks | runs/01_first_placement, fa4343b |
| Partition size (placed cells) | about 23,000 | 22,566 at `TRIBUTARIES` = 80 | runs/01_first_placement |
| Partition utilization | 53% | 52.8% | runs/01_first_placement |
| Top's own cells | about 14,000 | 3,157 after synthesis | top synthesis, 3fdc4cc |
| SLVT share | at most 32% | 1.97% (partition, placed) | runs/01_first_placement |
| Sustained throughput | at least 0.727 words/cycle | 0.72774 | signoff bench, workload run |
| Peak throughput | 1.0 words/cycle | 1.0 | signoff bench, peak run |
| Latency sys_fp to first word | fixed, at most 8, equal in all eight | 6 in the partition, 10 at the top's pins, equal (RTL) | signoff bench, every run |
| Gated flops | at least 90% | 99.7% partition, 95.4% top (synthesis) | RTL synthesis |
| Idle and two-port power | 15% and 40% of full load | not measured yet | |
| Static IR drop | 0.4% partition, 2.0% top | not measured yet | |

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
