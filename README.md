# Coronado-LRA

Coronado-LRA is the hitless lane-rate adaptation block of an optical I/O
chiplet, in ASAP7. It carries four fibers of eight wavelengths each, stripes
512-bit flits over the wavelengths that are up, and takes a wavelength out
for a retune and back without losing or reordering a flit. The top
`coronado_lra` holds four hardened channel partitions (`lra_channel`), sixteen
256x128 SRAMs for the receive buffers, the retune sequencer and an AXI4-Lite
register file. lane_clk runs at 1.125 GHz, core_clk at half and cfg_clk at a
quarter of it.

**Status.** The partition `lra_channel` is signed off: its whole sign-off
run S2 ended in SIGNOFF PASS. The top `coronado_lra` is not: its whole run
T2 ended in SIGNOFF OPEN, with 28 checks passed and one open. That one is
parasitics, which fails on the 2,048 PHY nets that abut the partitions with
no wire. It is listed in `signoff/pending` as a limit of the sign-off
command, and an own check stands in for it (see *Open*). S2 comes from
`make signoff` on a clean checkout of commit 82f941a. T2 ran with `--record`
on the layouts of that same build at commit 0a57341, whose changes since
82f941a touch no input of the layout. `runs/signoff-2.rst` and
`runs/signoff-3.rst` record them. The testbench has since been extended
(commits up to 002f357, RTL unchanged), and the sign-off checks that read
it were run again at both levels: bench, coverage and mutants in a
clean-checkout landing check at 002f357, and gatesim on the signed-off
netlists, all passing.

**RTL freeze.** The RTL is frozen at commit a353a1c, the last change to
`rtl/`. The outlines are fixed with it:

| Level | Die (um) | Core (um) | Utilization at the floorplan |
|---|---|---|---|
| `lra_channel` | 142.344 x 111.240 | (0.540, 0.540) to (141.804, 110.700) | 52.0% |
| `coronado_lra` | 628.128 x 261.900 | (0, 0) to (628.128, 261.900), with the partitions and SRAMs inside | 53.9% |

![Routed top level: four partitions along the south edge, sixteen SRAMs above them](runs/coronado_lra_route.png)

## Targets and results

Sign-off figures are from runs S2 and T2 (`runs/signoff-2.rst`, `runs/signoff-3.rst`). The own
checks (`make checks` and `make checks-targets`: clock trees, flat timing,
scan shift, floorplan and Vt targets, abutted PHY nets, divider phase,
unknowns after reset) ran on the same layouts and all passed. The layouts
are identical to run route-4b (`runs/route-4.rst`).
SRAM timing rests on the kit's typical-only SRAM model and is an estimate.

| Target | Limit | lra_channel | coronado_lra | Status |
|---|---|---|---|---|
| Throughput, all lanes up | 1 flit per core cycle | 1.0 (bench) | 1.0 (bench) | met |
| Throughput during a retune | 64 bits per lane per cycle | 64 | 64 | met |
| Idle cycles per lane-set change | at most 4 | 4 | 4 | met |
| RX latency | at most 10 core cycles | 7 (10 at full skew) | | met |
| TX latency | at most 8 core cycles | 6 | | met |
| Setup slack at SS | at least 0 | +170 ps (S2) | +65.5 ps (T2); flat +66 ps lane_clk (own check) | met |
| Hold slack at FF | at least 0 | +9.0 ps (S2) | +4.8 ps (shift), +10.0 ps (func) (T2); flat +2.4 ps (own check) | met |
| Insertion, lane_clk | at most 590 ps | 220 ps (S2) | 477 ps at SS, flat (own check) | met |
| Insertion, core_clk / cfg_clk | at most 700 ps | 218 ps | 506 / 467 ps at SS, flat | met |
| Skew within a partition | at most 80 ps | 10 ps | 10 ps in each copy, flat | met |
| Skew per domain across the block | at most 100 ps | | lane 90, core 69, cfg 5 ps at SS, flat | met |
| Skew at lane/core and core/cfg crossings | at most 100 ps | | 85 ps at SS, flat | met |
| Vt mix | SLVT at most 35% | 0.1% | 1.4% (flow report) | met |
| Static IR drop | 1% partition, 2% top | 0.23% VDD, 0.22% VSS (S2) | 1.09% VDD, 1.35% VSS (7.65 and 9.48 mV, T2) | met |
| Utilization at the floorplan | 52% / 54% | 52.0% | 53.9% | met (floorplan check) |
| Channels between partitions | at most 12 um | | 12 um or less | met (floorplan check) |
| Divider phase after 20 resets and shift exits | 0 mismatches | | 24 releases, 0 mismatches | met (own check) |
| No unknown control output after reset | none | | none | met (own check) |
| Scan shift through every chain | all shift | 12 chains | 8 + 4 x 12 chains | met (own check) |
| Coverage, lines and branches | at least 90% | 100% and 100% (CI at 002f357; 99.5% and 99.5% in S2) | 100% and 99.7% (CI at 002f357; 99.7% and 99.4% in T2) | met |
| Mutants caught | 85% and 70% | 93% and 100% (CI at 002f357) | 100% and 95% (CI at 002f357) | met |
| Planned size | 25,000 and 18,000 cells | 55,685 synthesized (S2) | 18,967 synthesized of its own (T2) | plan corrected (see the specification) |
| Power, workload at TT | | 24.1 mW | 232 mW, partitions and SRAMs included (T2) | |
| Sign-off verdict | SIGNOFF PASS | PASS (S2) | OPEN (T2): parasitics, a limit of the sign-off command | partition met; top open |

The static IR drop, partition and top added, is 0.23% + 1.09% = 1.32% on VDD and 0.22% + 1.35% = 1.57% on VSS, within the 3% budget.

## Open

- The top's parasitics check fails on the 2,048 PHY nets. Each joins a top
  port to its partition's pin by abutment at the die's edge, with no wire,
  and the extraction writes no net for them. This is listed in
  `signoff/pending` as a limit of the sign-off command (`tool:`), and
  `make check-abutted-nets` stands in for it: it finds 2,048 of 2,048 such
  nets abutted with no wire and no other net without parasitics.
- Limits of the design, given in the specification: the four-entry
  deskew ring covers a lane spread of 7 lane cycles only when the earliest
  lane's delay is odd, otherwise 6; a corrupted marker with no intact copy
  (one-lane set) reads as data; a reset between the two halves of a lane
  word can deliver one mixed word; a lane delay that jumps by an odd number
  of lane cycles under an aligned receiver delivers the next marker as data
  (design review S7), so a PHY relock must be bracketed by a retrain.
- Three mutants survive the sign-off's mutant check, whose own proof did
  not finish on them. `make prove-survivors` tries a proof of each against
  a copy of the RTL with the mutant applied (`tests/proofs.mk`) and fails
  unless all three are proved. The copies start in the same state and see
  the same inputs.

  | Mutant | Change | Assumed | Method | Result |
  |---|---|---|---|---|
  | partition 13 | lane 7's copy of the drain shift never exceeds 2 | every drain has at least two majority lanes | induction over all 11,532 matched signals of the receive core | proved (206 s) |
  | top 91 | lane 3's deskew offset in channel 3 is not reset | nothing | 1-induction over the receive core, with lane 3's pointers free to differ only while the receive mask is empty and the receiver unaligned | proved (1,812 s) |
  | partition 8 | the divider's gate enable ignores the hold | the first hold cycle has scan_en high, or comes after two core edges of core reset, which then lasts until 8 lane cycles after the hold | PDR over two copies of the partition, gated registers turned into enabled ones | undecided (no answer in 2,700 s) |

  Without its assumption the drain shift is not proved
  (`make prove-survivors-bad`). A one-lane set reached by a marker that
  joins one lane and drops the other could drain with a single majority
  lane and an offset of 3, and the mutant would then differ. We have not
  traced that case. For the divider, a first attempt assumed only 8 lane
  cycles of `core_rst_n` low before the hold, and PDR found a difference at
  the partition ports within 11 lane cycles: `div_hold` and `scan_en` high,
  then `scan_en` low and `core_rst_n` low while the hold stops the core
  clock, so the core domain never sees its reset, then `div_hold` low for one
  lane cycle and high again. The mutant makes one core edge there that the
  original does not, and `tx_mask` takes the lane request sampled before.
  At the top, a first hold cycle with `scan_en` low and the core domain
  running would need a `scan_en` pulse shorter than the hold pipeline
  (about five lane cycles), which the interface rules out, since it holds
  `scan_en` in each mode. This has not been simulated.
- Coverage at the top leaves out one branch, the saturation of the 32-bit
  `DROPPED_WORDS` counter, which no simulation of bench length reaches.
- Weaknesses of the testbench, known and not yet mended:
  - The `realign` task expects a new search after every change of the lane
    delays, so it must be given a new skew pattern each time (a common
    shift of every lane needs none).
  - The interface does not give the delay from a `CONTROL` write to the
    first training marker. The bench measures it once (6 core cycles from
    the write's handshake) and holds only the retrains during training to
    it, of which it tries one even offset (0) and four odd ones.
- SRAM timing rests on the kit's typical-only SRAM model.
- The Murphi models run with `make model`, outside CI.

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
| `make ci` | the landing test: sign-off's lock, design, bench, coverage and mutants checks at both levels, the partition through global placement, its equivalence check, early sign-off of both levels, and the floorplan and scan targets |
| `make sim` | all bench runs in the simulator |
| `make model` | the Murphi models (needs the Debian package rumur) |
| `make synth` | synthesis of both levels |
| `make place` | floorplan, grid, scan and placement of both levels |
| `make layout` | both levels to GDS with the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC per mode) |
| `make signoff` | both levels rebuilt to GDS, the whole sign-off of each, then `make checks` and `make checks-targets`; it lists the steps that failed |
| `make checks` | the own four-state checks (divider phase, unknowns after reset) and their bad cases |
| `make check-confirm-restart` | the linkup run on a copy of the RTL whose transmitter keeps its confirmed-marker count across a mask change in training, which must fail, and on the design, which must pass (`-bad`: a patch of a comment only, which the check must fail on) |
| `make checks-targets` | the own layout checks (clock trees, flat timing, scan shift, floorplan, Vt mix, abutted PHY nets) and their bad cases |
| `make prove-survivors` | proofs of the three surviving mutants (`make prove-survivors-bad`: the drain-shift proof without its assumption, which must not pass) |
