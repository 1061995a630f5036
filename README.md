# Coronado-LRA

Coronado-LRA is the hitless lane-rate adaptation block of an optical I/O
chiplet, in ASAP7. It carries four fibers of eight wavelengths each, stripes
512-bit flits over the wavelengths that are up, and takes a wavelength out
for a retune and back without losing or reordering a flit. The top
`coronado_lra` holds four hardened channel partitions (`lra_channel`), sixteen
256x128 SRAMs for the receive buffers, the retune sequencer and an AXI4-Lite
register file. lane_clk runs at 1.125 GHz, core_clk at half and cfg_clk at a
quarter of it.

The design is **not signed off**. Both levels have been placed, given clock
trees, routed and streamed to GDS, and the partition has had one whole
sign-off run. The open items are listed in `signoff/pending` and
`tb/pending`, and in the table below.

![Routed top level: four partitions along the south edge, sixteen SRAMs above them](runs/coronado_lra_route.png)

## Targets and results

Figures come from three sources, each named in the table: the partition's
first whole sign-off (run S1 in `runs/signoff-lra_channel-1.rst`, layout from
the RTL of commit 94bac7e), the layout flow's own reports of the latest
routed layouts (run route-3 in `runs/route-3.rst`, RTL of commit 40d879b,
marked *flow*), and the bench in CI (commit 9e96e1e and later). The idle code
changed after route-3 (commit 6f7c95f), so the layouts are to be rebuilt and
signed off on the current RTL. SRAM timing rests on the kit's typical-only
SRAM model and is an estimate.

| Target | Limit | lra_channel | coronado_lra | Status |
|---|---|---|---|---|
| Throughput, all lanes up | 1 flit per core cycle | bench 1.0 | bench 1.0 | met (bench) |
| Throughput during a retune | 64 bits per lane per cycle | bench 64 | bench 64 | met (bench) |
| Idle cycles per lane-set change | at most 4 | bench 4 | bench 4 | met (bench) |
| RX latency | at most 10 core cycles | bench 7 (10 at full skew) | | met (bench) |
| TX latency | at most 8 core cycles | bench 6 | | met (bench) |
| Setup slack at SS | at least 0 | +224 ps (S1); +168 ps (*flow*, route-3) | +77 ps core_clk (*flow*, route-3) | met in the flow; top sign-off not run |
| Hold slack at FF | at least 0 | +2.5 ps (S1); +9 ps (*flow*) | +12 ps (*flow*, route-3) | met in the flow; top sign-off not run |
| Insertion, lane_clk | at most 590 ps | 215 ps (S1 layout) | 496 ps max (*flow*, route-2d) | met (flow report) |
| Insertion, core_clk / cfg_clk | at most 700 ps | 216 ps | 582 / 495 ps max (*flow*, route-2d) | met (flow report) |
| Skew within a partition | at most 80 ps | 10 ps | | met |
| Skew per domain across the block | at most 100 ps | | core_clk 123 ps (own check on a route-2 layout) | open |
| Skew at lane/core and core/cfg crossings | at most 100 ps | 6 ps | 92 ps (own check on a route-2 layout) | met |
| Vt mix | SLVT at most 35% | 0.1% | 0.4% (0.1% flat) | met (own check) |
| Static IR drop | 1% partition, 2% top | 0.20% VDD, 0.21% VSS (S1) | not run | partition met; top open |
| Utilization at the floorplan | 52% / 54% | 52.0% | 53.9% | met (floorplan check) |
| Channels between partitions | at most 12 um | | 12 um or less | met (floorplan check) |
| Divider phase after 20 resets and shift exits | 0 mismatches | | 24 releases, 0 mismatches | met (own check) |
| No unknown control output after reset | none | | none | met (own check) |
| Scan chains through every chain | all shift | 12 chains | 8 + 4 x 12 chains | met (own check on a route-2 layout) |
| Planned size | 25,000 and 18,000 cells | 55,554 synthesized | 18,550 of its own | plan corrected (see the specification) |
| Mutants caught | 85% and 70% | 76.7% | 76.7% and 65% | open |
| Sign-off verdict | SIGNOFF PASS | FAIL in S1 (electrical, one gate-level run) | not run whole | open |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface (ports and registers), design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench and the SRAM simulation model |
| `model/` | Murphi protocol models (`make model`) and the Python reference model |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | layout stages (floorplan, grid, scan, placement) and their settings |
| `signoff/` | sign-off configuration and locked limits per level, open items |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `tests/` | the project's own checks and their cases |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Tools

The project needs the ASAP7 kit with OpenROAD-flow-scripts' platform files,
OpenROAD, Yosys, Verilator, KLayout, Python 3, and the `signoff` command,
which is the project's sign-off: only its SIGNOFF PASS counts as signed off.
Synthesis, placement and routing, simulation and equivalence checking use
the team's tools; `tools/README.rst` names them, their versions and which one
runs each step.

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing test: sign-off's lock, design and bench checks at both levels, the partition through global placement, its equivalence check, early sign-off of both levels, and the floorplan and scan targets |
| `make sim` | all bench runs in the simulator |
| `make model` | the Murphi models (needs the Debian package rumur) |
| `make synth` | synthesis of both levels |
| `make place` | floorplan, grid, scan and placement of both levels |
| `make checks` | the project's own checks (divider phase, unknowns after reset) |
