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
`mfa_port` ends in SIGNOFF PASS (run 25, and again with its final
configuration in run 30). The top level `vellum_mfa` now routes clean (0
router markers, run 34; 7,800 in run 29) but ends in SIGNOFF FAIL in its
whole sign-off run (`runs/32_top_strip_groups.rst`, run 34): setup misses by
22.8 ps at SS on 11 ends, 73 pins break the slew limit at SS, and LVS finds 8
shorts where the partition ties four of its slot switch outputs to one net.
Hold, clocks, the deck check (on its default draw of windows), the drop and
the other checks pass. Every failing item stands in `signoff/pending` with
its figure and cause.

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
top's layout of run 34 was built from the scripts of commit 8224ed8, which
gave the same GDS bytes as the build before that commit's comment edits
(`runs/32_top_strip_groups.rst`); the partition's layout is that of runs 13
and 25.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C, partition | 0.8889 ns, every mode and corner | setup +37.6 ps, hold +10.4 ps | sign-off, runs/30 |
| Clock, top level | 0.8889 ns, every mode and corner | setup -22.8 ps at SS on 11 ends (TT met); hold met at every corner | sign-off, run 34 (runs/32) |
| Top level route | no marker | 0 router markers; 0 deck markers on the default draw of windows; 8 LVS shorts between tied slot switch outputs | sign-off, run 34 (runs/32) |
| Partition size (placed cells) | about 23,000 | 23,522 at `TRIBUTARIES` = 80 | runs/10_clock_tree |
| Partition utilization | 53% | 52.8% placed, 54.6% final | runs/01, runs/13 |
| Top's own cells | about 14,000 | 16,571 placed, 18,270 final (clock trunk, port buffers, repair and scan repeaters) | run 34 (runs/32) |
| SLVT share | at most 32% | 1.04% partition, 16.14% top (final) | `make slvt-share`, run 34 |
| Gated flops | at least 90% | 98.9% partition, 96.9% top (final) | `make gated-flops`, run 34 |
| SRAM enables | only for valid words, never in idle | every access of the six SRAMs of each port is one that the specification calls for, none in the idle window, on the RTL and the final netlists | SRAM bench, `make sram-enables-netlist`, runs/04_mutants |
| Sustained throughput | at least 0.727 words/cycle | 0.72774 | sign-off bench, workload run |
| Peak throughput | 1.0 words/cycle | 1.0 | sign-off bench, peak run |
| Latency sys_fp to first word | fixed, at most 8, equal in all eight | 6 cycles in the partition, 10 from the top's pins, equal in all eight on the final netlists | sign-off bench, `make latency-netlist`, run 34 |
| Partition static IR drop | 0.4% | 0.24% (with SRAM power, full-load window) | sign-off, runs/30 |
| Top static IR drop | 2.0% | 1.25% VDD, 1.34% VSS with the partitions at 15.71 mW | sign-off, run 34 (runs/32) |
| Static IR drop, both levels at 1.25 times full load | 3% | 1.98% (0.24% partition, run 30, and 1.34% top, run 34, summed at full load, times 1.25) | `scripts/ir_map.py`, run 34 |
| Partition power, full load (typical) | planned 25 to 30 mW | 15.71 mW (estimate, 6.09 mW of it SRAM) | sign-off, runs/30 |
| Macro power, full load (typical) | planned 210 to 250 mW | 132.2 mW (estimate, the partitions at 15.71 mW each) | sign-off, run 34 |
| Standard-cell power, no port enabled | at most 15% of full load | 9.1% of the macro (7.37 of 81.33 mW) | `make power-loads`, run 34 |
| Standard-cell power, two ports of 20 tributaries | at most 40% of full load | 31.5% of the macro (25.62 of 81.33 mW) | `make power-loads`, run 34 |
| Flat timing, port skew | within 40 ps | 60.1 ps; flat setup +53.8 ps, hold -33.1 ps | `make flat-timing`, run 34 |
| Timing models against their layout | no limit; allowance 15 ps better than the netlist | partition: up to 24.3 ps better at SS (line hold, TDM setup, `alm_summary` hold), within 11.5 ps at FF (top of run 25; not run on run 34); top: within the allowance (run 34) | `make model-timing`, runs/25, run 34 |
| Top outline | at most 191,000 um2, channels at most 10 um | 190,935 um2; channels 9.99 um, side channels 9.936 and 9.99 um | runs/26, run 34 |
| Top clock, partitions' registers from the top's mean | within 40 ps | -3.1 to +19.1 ps at SS on the layout flow's extraction (mean 689 ps); sign-off's port skew of the top's port registers within 44.4 ps at every corner | run 34 (runs/32) |
| Scan chains | at most 400 flops | 16 a partition, 137 at the top, longest 274, all shift on the final netlists | `make scan-shift`, run 34 |
| MBIST | passes on every SRAM | passes on the final netlists | `make latency-netlist`, run 34 |
| Mutants, general / control | 26 of 30 / 14 of 20 | partition 30 / 18, top 28 / 20 (run 34) | runs/04_mutants, run 34 |

## Open items

The following items are not signed off; `signoff/pending` gives each with its
figure and cause, from the runs named.

- Top setup (run 34): -22.8 ps at SS on 11 ends: clock gate enables in the
  feeds and relays of ports 5 and 7 and in the MBIST sequencer, the top's
  scan inputs into the strip's first scan flops, and one line input by
  0.2 ps.
- Top slew (run 34): 73 pins at SS (2 at TT and FF), on the configuration
  router's broadcast nets to the relays; no step after the tree repairs slew
  on routed nets.
- Top LVS (run 34): 8 shorts, each joining four slot switch outputs that the
  partition ties low through one net; parting them needs a tie cell for each
  output inside the partition, and so a new partition layout and sign-off.
- Flat timing (run 34): hold -33.1 ps at SS on the APB inputs and -25.6 ps
  at FF inside partition 3 (into an SRAM, +10.4 ps in the partition's own
  sign-off); port registers 60.1 ps apart (allowance 40); setup +53.8 ps.
- The partition's timing model reads up to 24.3 ps better than its netlist
  at SS (allowance 15, top of run 25); the model check of the partition was
  not run on run 34's layout, since its per-corner views need the partition's
  views rebuilt.
- Not run: the deck check on further draws of the top's GDS.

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
