# Coronado-LRA

Coronado-LRA is the hitless lane-rate adaptation block of an optical I/O
chiplet, in ASAP7. It carries four fibers of eight wavelengths each, stripes
512-bit flits over the wavelengths that are up, and takes a wavelength out
for a retune and back without losing or reordering a flit. The top
`coronado_lra` holds four hardened channel partitions (`lra_channel`), sixteen
256x128 SRAMs for the receive buffers, the retune sequencer and an AXI4-Lite
register file. lane_clk runs at 1.125 GHz, core_clk at half and cfg_clk at a
quarter of it.

**Status.** The RTL of release 1.0 has six defects that the bench now
shows at the block's ports on legal input, and they are mended on main:
power-up or a scan exit into `rst_n` could leave the partitions' core domain
unreset and the PHY outputs sending data, a lane request moved in training to
lanes disjoint from the mask hung the link, `cfg_rst_n` could cut `pctl_req`
between cfg edges so that the block and the photonics controller disagreed,
a request after `rst_n` could overlap the handshake that the reset cut,
`SEQ_STATUS` showed a failed sweep idle one cycle before its error bit, and
`DROPPED_WORDS` counted broken copies of a change marker. Each has a bench
case that fails on the release RTL. Both levels were laid out again from
scratch on commit b21cdf4 (route-9) and signed off in one clean `make signoff
THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record` (run record *RTL mends
after release 1.0*). The layouts were built again from the committed
scripts on commit 82388cb, whose RTL differs from b21cdf4 only in a header
comment, with final summaries equal to route-9's, and signed off on
3a8d907, which adds to the bench only (run record *Register-map test and
sign-off on rebuilt layouts*):

- `lra_channel`: **SIGNOFF PASS** (S12 on 3a8d907, 28 checks, record 20 of
  20). The partition is signed off.
- `coronado_lra`: **SIGNOFF OPEN** (T8 on 3a8d907, 29 checks passed, open:
  parasitics). The one open check is the parasitics of the 2,048 PHY nets
  that join the top's ports to the partitions by abutment, with no wire. It
  stands on its `tool:` row in `signoff/pending` as a limit of the sign-off
  command, and was tried again in T8 with signoff 1.6d, which still counts
  those nets as missing. The own check `make check-abutted-nets` stands in
  for it (2,048 of 2,048 abutted with no wire, none failed, on T8's
  parasitics). The top is not signed off.

No ECO or metal patch is applied to either layout, and the tree holds no ECO
script: the flow builds each layout from the committed scripts. After
b21cdf4 only the bench, the Murphi model and its checks, the proofs'
checks, the documents, the header comment of `rtl/lra_reset_ctrl.sv` and
the run records changed. The landing check passed 16 of 16 steps on
3a8d907 (CI-22), after which only the README and the run records changed.

**Release 1.0** is commit 9619b52 (tag `release-1.0`), with the six defects
above. Its release run R1 (run record *Release 1.0*) signed off the
partition (SIGNOFF PASS, 28 checks) and failed the top only on the
parasitics of the 2,048 abutted PHY nets, a `tool:` row (29 checks passed).

**RTL freeze.** The RTL was frozen at commit a353a1c. It changed after
that for the five faults of the design review (commits 9529631, 744594f and
e8b5716) and for the six defects after release 1.0 (commits 46b21ab,
9431ce8, 05a48da, 0323454, 7d9183d, 220269c, bf223eb and b21cdf4), each with
its reason in the commit message and the run records.
The outlines are those fixed at the freeze, now set in each level's layout
settings, since the floorplan had derived them from each synthesis:

| Level | Die (um) | Core (um) | Utilization at the floorplan |
|---|---|---|---|
| `lra_channel` | 142.344 x 111.240 | (0.540, 0.540) to (141.804, 110.700) | 52.1% (route-9) |
| `coronado_lra` | 628.128 x 261.900 | (0, 0) to (628.128, 261.900), with the partitions and SRAMs inside | 54.0% (route-9) |

![Routed top level: four partitions along the south edge, sixteen SRAMs above them](runs/coronado_lra_route.png)

## Targets and results

The sign-off figures are from S12 (partition) and T8 (top), both on
3a8d907 and layouts rebuilt from 82388cb, and equal S8's and T6's on
route-9 (b21cdf4). The own layout checks (clock trees, flat timing, scan
shift, floorplan, Vt mix) ran on a second build of b21cdf4 whose final DEFs
equal route-9's, and the four-state checks on df40d52's RTL. SRAM timing
rests on the kit's typical-only SRAM model and is an estimate.

| Target | Limit | lra_channel | coronado_lra | Status |
|---|---|---|---|---|
| Throughput, all lanes up | 1 flit per core cycle | 1.0 (bench) | 1.0 (bench) | met |
| Throughput during a retune | 64 bits per lane per cycle | 64 | 64 | met |
| Idle cycles per lane-set change | at most 4 | 4 | 4, also for a drain during the far end's training | met |
| RX latency | at most 10 core cycles | 7 (10.0 at full skew, straddled flits included) | | met |
| TX latency | at most 8 core cycles | 6 | | met |
| Setup slack at SS | at least 0 | +161.9 ps (S12) | +132.0 ps (T8, at a PHY input of channel 2); flat +128.9 ps lane_clk, +192.3 ps core_clk (own check) | partition signed off; top met, not signed off on its `tool:` row |
| Hold slack at FF | at least 0 | +8.7 ps (S12) | +11.2 ps shift, +11.9 ps func (T8); flat +3.3 ps func, +3.2 ps shift (own check) | partition signed off; top met, not signed off on its `tool:` row |
| Insertion, lane_clk | at most 590 ps | 218 ps at SS (S12, mean at the port registers) | 462 ps at SS, flat (own check) | met |
| Insertion, core_clk / cfg_clk | at most 700 ps | | 487 / 450 ps at SS, flat | met |
| Skew within a partition | at most 80 ps | | 10.5 to 10.6 ps in each copy, flat | met |
| Skew per domain across the block | at most 100 ps | | lane 82.9, core 65.7, cfg 5.7 ps at SS, flat | met |
| Skew at lane/core and core/cfg crossings | at most 100 ps | | 74.9 ps at SS, flat | met |
| Vt mix | SLVT at most 35% | 0.1% | 0.9%; 0.2% flat | met |
| Static IR drop | 1% partition, 2% top | 0.19% VDD, 0.20% VSS (S12) | 1.09% VDD, 1.16% VSS (T8) | met |
| Die area (goal at each level) | the frozen outline | 15,834.35 um2 (S12) | 164,506.7 um2 | met |
| Utilization at the floorplan | 52% / 54% | 52.1% | 54.0% | met (floorplan check) |
| Channels between partitions | at most 12 um | | 12 um or less | met (floorplan check) |
| Divider phase after 20 resets and shift exits | 0 mismatches | | 24 releases, 0 mismatches | met (own check) |
| No unknown control output after reset | none | | none, from X and from a random start | met (own check) |
| Scan shift through every chain | all shift | 12 chains | 8 + 4 x 12 chains | met (own check) |
| Coverage, lines and branches | at least 90% | 100% and 100% | 100% and 100%, one branch excluded with its reason | met |
| Mutants caught | 85% and 70% | 93% and 95% | 100% and 95% | met |
| Planned size | 25,000 and 18,000 cells | 56,130 synthesized (S12) | 19,267 synthesized of its own (T8) | plan corrected (see the specification) |
| Power, workload at TT | | 24.1 mW (S12) | 231.4 mW, partitions and SRAMs included (T8) | |
| Sign-off verdict | SIGNOFF PASS | PASS (S12) | OPEN (T8): only the parasitics of the 2,048 abutted PHY nets, on its `tool:` row | partition signed off; top not signed off, on a limit of the sign-off command |

## Hand-off

`make handoff` builds, for each level, the package that chip integration
reads, in `build/handoff/LEVEL/`. The integration notes
(`doc/integration.rst`) say how to place, clock, power, test and time the
block with it.

| File | Contents |
|---|---|
| `LEVEL.gds` | final merged layout |
| `LEVEL.lef` | abstract with supply pins (partition M6, top M8 and M9) and obstructions on M1 to M9 |
| `LEVEL.v`, `LEVEL_physical.v` | final netlist without and with fill, tap and decap cells |
| `LEVEL.spef` | extracted parasitics (ASAP7 has one RC set for every corner) |
| `LEVEL_MODE_CORNER.sdc` | standalone constraints for `func` and `shift` at SS, TT and FF |
| `LEVEL_MODE_CORNER.lib` | Liberty timing model for `func` and `shift` at SS, TT and FF |
| `manifest.txt` | every file with its size, checksum and the commit it was made from |

The clean run of b21cdf4 built the hand-off of both levels from the route-9
layouts, with manifests that name commit b21cdf4cbf5f. Its standalone SDCs
timed as the committed constraints do, with 0.000 ps of difference in every
row at SS and FF in both modes at both levels (`make check-handoff-timing`).
The timing models are judged against the layouts by `make check-models`
(see *Open*). Release 1.0's hand-off manifests are kept in `runs/handoff/`.

## Open

- The top is not signed off, because its parasitics check fails on the 2,048
  PHY nets. Each joins a top port to its partition's pin by abutment at the
  die's edge, with no wire, and the extraction writes no net for them. This
  is listed in `signoff/pending` as a limit of the sign-off command
  (`tool:`), and `make check-abutted-nets` stands in for it. In T8, with
  sign-off 1.6d, the check counts those 2,048 nets (of 49,906 loaded nets)
  at SS, TT and FF, so the verdict is SIGNOFF OPEN with all 29 other checks
  passed. The own check on T8's parasitics found 2,048 of 2,048 abutted with
  no wire, and no other net without parasitics (49,910 nets in the DEF).
- The lane whose handshake `rst_n` cut rejoins its lane request when the
  reset ends, while the photonics controller still completes that
  handshake. The block cannot tell such a handshake from a random power-up
  value of its registers, and a hold that survived `rst_n` would keep lanes
  out of the first training after power-up. Only the next request waits, for
  at most `SEQ_TIMEOUT` after the reset, so the first retune after power-up
  may wait as long (14.6 us at the reset value). The specification and the
  integration notes say so.
- The dropped-word count of a partial flit when a training marker seen only
  outside the receive mask sends the receiver back to searching
  (`rtl/lra_rx_collect.sv`, lines 377 and 378) is reached only when every
  copy of that marker on the mask's lanes is broken, since markers also go
  on the old mask's lanes and the lane spread is bounded. The linkup run
  reaches it with the one copy of a one-lane set broken (a partial flit of
  one word) and with both copies of a two-lane set broken two or four words
  into a flit (data words in the partial flit). The broken copies read as
  data, so by our reading of the RTL, not simulated, a marker broken after
  six words of a two-lane flit would complete that flit with wrong words;
  the specification gives this as a limit.
- Limits of the design, given in the specification: the four-entry deskew
  ring covers a lane spread of 7 lane cycles only when the earliest lane
  needs the slip (an even delay in the bench), otherwise 6; a marker
  whose copies on every receive lane are corrupted reads as data words,
  which can complete a flit (with one fault at a time, only on a one-lane
  set); a receive lane
  whose delay changes under an aligned receiver corrupts flits until the
  receiver searches again (design review S7), so a PHY relock that can move
  a receive lane's delay must be bracketed by retrains through the far end's
  `CONTROL`.
- Survivors of the sign-off's mutant check in S12 and T8: partition 8, 13
  and 94 and top 91. `make prove-survivors` tries a proof of each against a
  copy of the RTL with the mutant applied (`tests/proofs.mk`) and fails
  unless all are proved. The copies start in the same state and see the same inputs.
  Results on the mended RTL, run outside CI:

  | Mutant | Change | Assumed | Method | Result |
  |---|---|---|---|---|
  | partition 13 | lane 7's copy of the drain shift never exceeds 2 | every pure drain has at least two majority lanes (also proved with none) | induction over the matched signals of the receive core | proved (110 s; 207 s with no assumption) |
  | top 91 | lane 3's deskew offset in channel 3 is not reset | nothing | 1-induction over the receive core, with lane 3's pointers free to differ only while the receive mask is empty and the receiver unaligned | proved (792 s) |
  | partition 94 | one lane's TX gearbox samples the lane reset in every lane cycle | high halves of the lane word are idle while the divider is held (the core domain is then in reset) | 2-induction over both copies of the gearbox | proved (1 s) |
  | partition 8 | the divider's gate enable ignores the hold | the first hold cycle has scan_en high, or comes after two core edges of core reset, which then lasts until 8 lane cycles after the hold | PDR over two copies of the partition, gated registers turned into enabled ones | undecided (no answer in 2,700 s, nor in 8,400 s) |

  Partition 13 is also proved with no assumption (207 s): a drain with one
  majority lane needs a one-lane receive mask, and such a mask cannot
  drain, since a change from it is a join or a swap, which is handled as a
  join. So `make prove-survivors-bad`, which expects the drain-shift proof
  to fail without its assumption, fails; it stays in as a listed miss. The
  proof is seen to fail on a bad input by `make prove-drain-shift-bad`, a
  copy whose drain shift is always 0 (32 of 11,542 matches unproven, 152 s).
  The gearbox proof fails in its base case without its assumption (run by
  hand with the assumption taken out). Partition 8's proof ran again on the
  mended RTL and gave no answer in 2,700 s, nor in a second run of 8,400 s
  (PDR at frame 8 when stopped). The mended reset control holds
  the dividers only in shift and from a reset's release to the next
  `phase_ref` mark, while the core domain is still in reset, which is what
  the assumptions of mutants 8 and 94 describe.
- Coverage at the top excludes one branch, the saturation of the 32-bit
  drop counters, with its reason in the top's sign-off configuration.
- SRAM timing rests on the kit's typical-only SRAM model.
- The timing models disagree with the timer on the route-9 layouts in a few
  arcs (`make check-models`: 314 groups pass and 16 fail over both levels
  and three corners). The partition's late clock-to-output of ten `rx_flit`
  bits and of `tx_mask[6]` is up to 261.9 ps too large at SS (111.0 ps at
  FF), and the top's `axi_wready` 249.0 ps at SS. Each of these outputs is
  driven from the net of another output port (a chain's `scan_out`, and
  `axi_awready`), and the models take that port at its driver's load limit
  (run record *Timing-model misses on route-5*). The error is pessimistic.
  A layout that drives each of these outputs from a branch of its own would
  remove it. The top's setup arcs of `rst_n` and `cfg_rst_n` count the
  latency of the synchronizers' clock (about 400 ps at SS), which the
  constraints' max delay ignores, so they are optimistic by that much. A
  Liberty model cannot hold that exception, and the integration notes give
  the chiplet the figures to time these two resets with. The top's setup
  arc of `d2d_rx_credit[2]` at SS differs by 5.0 ps, on the safe side.
- The Murphi models run with `make model`, outside CI. The lane-change model
  follows the mended training rules, and the six runs pass (46 to 196 s on
  two threads). With any of its nine protocol rules switched off, the model
  finds a violation of the property that the rule protects (`make
  model-bad`, 0 to 57 s a run). The old-lane markers and the watch outside
  the mask cover for each other, so they fail only as a pair. The reference
  model's self-test (`make model-test`) runs in CI.
- `make sim-random` runs the phase run from random register contents in both
  simulators (eight seeds each), outside CI, since the sign-off's bench
  starts from zeros. All 16 runs pass on the mended RTL (last on 7b33197).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface (ports and registers), design review, integration notes |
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
| `make ci` | the landing test: sign-off's lock, design, bench, coverage and mutants checks at both levels, the partition through global placement, its equivalence check, early sign-off of both levels, the floorplan and scan targets, the reference model's self-test, and three bench cases (confirmed-count restart, far-training hold, join sequence), each against a copy of the RTL with its rule taken out |
| `make sim` | all bench runs in the simulator |
| `make sim-random` | the phase run from random register contents, eight seeds in each simulator (outside CI) |
| `make model` | the Murphi models (needs the Debian package rumur) |
| `make model-bad` | the lane-change model with each protocol rule switched off in turn (the old-lane markers and the watch outside the mask as one pair), eight runs that must each break the property named for it |
| `make model-test` | the reference model's self-test (`-bad`: a copy of the model whose training markers take the lane request for their mask and lanes, which the self-test must fail) |
| `make synth` | synthesis of both levels |
| `make place` | floorplan, grid, scan and placement of both levels |
| `make layout` | both levels to GDS with the views that the top reads (LEF, Liberty per corner, netlist, SPEF) |
| `make pictures` | copies the layout pictures that `make layout` draws into the build (`build/LEVEL/final/route.png`) into `runs/`, the only step that writes to the checkout |
| `make handoff` | the hand-off of both levels to chip integration in `build/handoff/LEVEL/`, made from the finished layouts as they stand: GDS, LEF abstract, netlist with and without fill and taps, SPEF, a standalone SDC and a Liberty model for each mode at SS, TT and FF, the timing check of the standalone SDCs and a manifest |
| `make check-handoff-timing` | each level's hand-off netlist, SPEF and standalone SDC of the corner timed in fresh sessions at SS and FF in both modes, against the final layout with the committed constraints: worst setup and hold of every clock within 1 ps, and the same constraints once read (`-bad`: the partition's SDCs with lane_clk's period or one input delay edited, which must fail) |
| `make signoff` | both levels rebuilt to GDS, their hand-off, the whole sign-off of each, then `make checks` and `make checks-targets`; it lists the steps that failed. `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv`, `SIGNOFF_ARGS=--release` applies the release bars (sign-off refuses both in one run) |
| `make checks` | the own four-state checks (divider phase, unknowns after reset) and their bad cases |
| `make check-confirm-restart` | the linkup run on a copy of the RTL whose transmitter keeps its confirmed-marker count across a mask change in training, which must fail, and on the design, which must pass (`-bad`: a patch of a comment only, which the check must fail on) |
| `make check-far-training-hold` | the linkup run on a copy of the RTL whose lane-set change no longer waits while the far transmitter trains, which must fail, and on the design, which must pass (`-bad`: a patch of a comment only, which the check must fail on) |
| `make check-join-sequence` | the resets run on a copy of the RTL whose join lookup takes any marker in a joining lane's ring, whatever its sequence number, which must fail, and on the design, which must pass (`-bad`: a patch of a comment only, which the check must fail on) |
| `make checks-targets` | the own layout checks (clock trees, flat timing, scan shift, floorplan, Vt mix, abutted PHY nets, timing models) and their bad cases |
| `make check-models` | each level's Liberty models at SS, TT and FF against the timer on the level's final netlist and parasitics, port arc by port arc, within 5 ps or 3% (`-bad`: the partition's TT model with the setup of `lane_rst_n` moved by 25 ps, which the check must fail on) |
| `make integration-figures` | the figures of the integration notes from the final layouts: pins, supply straps and longest nets of each DEF, and the clock arrival at every outside interface at SS, TT and FF |
| `make prove-survivors` | proofs of the surviving mutants (`make prove-survivors-bad`: the drain-shift proof without its assumption, which was expected not to pass and now passes, so this target fails; `make prove-drain-shift-bad`: the drain-shift proof on a copy whose drain shift is always 0, which must not pass) |
