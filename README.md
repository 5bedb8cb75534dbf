# Vellum-MFA

Vellum-MFA is the ODU4 multiframe aligner and tributary-slot tagger of an OTN
switch line chip. Eight hardened line-port partitions (`mfa_port`), stacked in
one column, align 128-bit ODU4 words to the system frame and tag every byte
with its slot, tributary and class for the TDM slot switch. The top level
(`vellum_mfa`) adds the APB3 slave, the system frame flywheel, configuration
and alarm distribution, MBIST sequencing and test access. The design is in
ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C).

![mfa_port placed](doc/img/mfa_port_place.png)

**Status: not signed off.** Both levels are routed to GDS. The partition
`mfa_port` ends in SIGNOFF PASS (run 35, with a tie cell for each tied
output; runs 25 and 30 before). The top level `vellum_mfa` ends in SIGNOFF
OPEN in its whole sign-off run (`runs/35_tie_cells_targeted_round.rst`, run
35): 28 checks pass, among them routing, the deck check on its default draw
of windows, LVS, slew and hold at every corner, clocks and drop; setup at SS
misses by 12.1 ps on 3 of 4,954 ends (TT and FF met). The project's flat
timing check fails (port registers 62.0 ps apart, allowance 40). Every open
item stands in `signoff/pending` with its figure and cause.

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

Each figure names the run that gave it; run records are in `runs/`. The
layouts of run 35 were built in `build/` from the scripts of commit 0d04fcf
(top GDS SHA-256 af04af9c..., partition rebuilt from its netlist,
`runs/35_tie_cells_targeted_round.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C, partition | 0.8889 ns, every mode and corner | setup +37.6 ps, hold +10.4 ps | sign-off, run 35 |
| Clock, top level | 0.8889 ns, every mode and corner | setup -12.1 ps at SS on 3 ends (TT +140.2 ps, FF +196.5 ps); hold +5.8 ps at FF, met at every corner | sign-off, run 35 |
| Top level route | no marker | 0 router markers; 0 deck markers on the default draw of windows; LVS passes | sign-off, run 35 |
| Slew, top level | within the libraries' limits | no pin over at any corner (73 at SS in run 34) | sign-off, run 35 |
| Partition size (placed cells) | about 23,000 | 23,522 at `TRIBUTARIES` = 80 | runs/10_clock_tree |
| Partition utilization | 53% | 52.8% placed, 54.6% final | runs/01, runs/13 |
| Top's own cells | about 14,000 | 18,169 final (clock trunk, port buffers, repair and scan repeaters) | run 35 |
| SLVT share | at most 32% | 1.04% partition, 15.18% top (final) | `make slvt-share`, run 35 |
| Gated flops | at least 90% | 98.9% partition, 96.9% top (final) | `make gated-flops`, run 35 |
| SRAM enables | only for valid words, never in idle | every access of the six SRAMs of each port is one that the specification calls for, none in the idle window, on the RTL and the final netlists | SRAM bench, `make sram-enables-netlist`, runs/04_mutants |
| Sustained throughput | at least 0.727 words/cycle | 0.72774 | sign-off bench, workload run |
| Peak throughput | 1.0 words/cycle | 1.0 | sign-off bench, peak run |
| Latency sys_fp to first word | fixed, at most 8, equal in all eight | 6 cycles in the partition, 10 from the top's pins, equal in all eight on the final netlists | sign-off bench, `make latency-netlist`, run 35 |
| Partition static IR drop | 0.4% | 0.24% (with SRAM power, full-load window) | sign-off, run 35 |
| Top static IR drop | 2.0% | 1.25% VDD, 1.34% VSS with the partitions at 15.71 mW | sign-off, run 35 |
| Static IR drop, both levels at 1.25 times full load | 3% | 1.98% (0.24% partition and 1.34% top, summed at full load, times 1.25) | `scripts/ir_map.py`, run 35 |
| Partition power, full load (typical) | planned 25 to 30 mW | 15.71 mW (estimate, 6.09 mW of it SRAM) | sign-off, run 35 |
| Macro power, full load (typical) | planned 210 to 250 mW | 132.2 mW (estimate, the partitions at 15.71 mW each) | sign-off, run 35 |
| Standard-cell power, no port enabled | at most 15% of full load | 9.0% of the macro (7.31 of 81.30 mW) | `make power-loads`, run 35 |
| Standard-cell power, two ports of 20 tributaries | at most 40% of full load | 31.5% of the macro (25.60 of 81.30 mW) | `make power-loads`, run 35 |
| Flat timing, port skew | within 40 ps | 62.0 ps; flat setup +38.1 ps, hold -76.4 ps | `make flat-timing`, run 35 |
| Timing models against their layout | no limit; allowance 15 ps better than the netlist | partition, in place at the top: within 15 ps but for three groups on paths with 84 ps of slack or more (one configuration pin's hold at SS 31.4 ps better, line setup and TDM hold at FF 17.5 and 16.4 ps); top: see `signoff/pending` | `make model-timing`, run 35 |
| Top outline | at most 191,000 um2, channels at most 10 um | 190,935 um2; channels 9.99 um, side channels 9.936 and 9.99 um | runs/26, run 35 |
| Top clock, partitions' registers from the top's mean | within 40 ps | -8.5 to +25.4 ps at SS on the layout flow's extraction (mean 694 ps); sign-off's clock checks pass at every corner (latency 657.1 ps, clock slew 28.2 ps) | run 35 |
| Scan chains | at most 400 flops | 16 a partition, 137 at the top, longest 274, all shift on the final netlists | `make scan-shift`, run 35 |
| MBIST | passes on every SRAM | passes on the final netlists | `make latency-netlist`, run 35 |
| Mutants, general / control | 26 of 30 / 14 of 20 | partition 30 / 18, top 28 / 20 | sign-off, run 35 |

## Open items

The following items are not signed off; `signoff/pending` gives each with its
figure and cause, from the runs named.

- Top setup (run 35): -12.1 ps at SS on 3 ends: the port 6 enable register's
  hold loop, which runs out to an inverter shared with port 6's relay and
  back; the MBIST clock gate's enable from port 7's relay (-0.8 ps), across
  the die to a gate clocked 138 ps early; and `line_valid` of partition 7
  (-0.5 ps), since a line input loses about 55 ps to the derates on its
  unshared clock path. Trial rounds that cleared one of these moved others
  below zero (`runs/35_tie_cells_targeted_round.rst`).
- Flat timing (run 35): port registers 62.0 ps apart (allowance 40); hold
  -76.4 ps on the scan inputs, whose hold buffers the top's repair round
  trims against sign-off's reference register (the flat run counts from a
  register inside a partition, about 100 ps earlier), and -33.1 ps on the
  APB inputs; setup +38.1 ps.
- The partition's timing model (run 35) reads three groups more than 15 ps
  better than its netlist with SPEF, all on paths with 84 ps of slack or
  more at the top.
- Not run: the deck check's second further draw (seed 2) of the top's GDS
  of run 35 (the default draw and seed 1 pass there, and both further draws
  pass on the partition's GDS), a release run.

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
| `make signoff` | both levels to GDS, the sign-off command on each, the top's views, then the project's checks (`scripts/checks.mk`) |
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
