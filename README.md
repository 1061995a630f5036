# Coronado-LRA

Coronado-LRA is the hitless lane-rate adaptation block of an optical I/O
chiplet, in ASAP7. It carries four fibers of eight wavelengths each, stripes
512-bit flits over the wavelengths that are up, and takes a wavelength out
for a retune and back without losing or reordering a flit. The top
`coronado_lra` holds four hardened channel partitions (`lra_channel`), sixteen
256x128 SRAMs for the receive buffers, the retune sequencer and an AXI4-Lite
register file. lane_clk runs at 1.125 GHz, core_clk at half and cfg_clk at a
quarter of it.

**Status.** A reading of the landed design and of its protocol found five
faults, which the bench confirmed before they were fixed in the RTL (design
review P1, P2, P3, P5 and L5). The receiver re-based its deskew after an
announce-only change and could corrupt flits silently, a retune request
that `cfg_rst_n` cut before the controller saw it kept its lane out until
`rst_n`, a drain during the far end's training sent both directions back
to training, `cfg_rst_n` readmitted a lane that software had disabled, and a
reset between the two halves of a lane word sent half a data word.

**Release 1.0** is commit 9619b52 (tag `release-1.0`). One `make signoff
THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--release` on a clean checkout of it
(R1, run record *Release 1.0*) rebuilt both levels to GDS, built the
hand-off, and ran the whole
sign-off of each level under the release bars:

- `lra_channel`: **SIGNOFF PASS** (28 checks, record 20 of 20). The partition
  is signed off.
- `coronado_lra`: **SIGNOFF FAIL** (29 checks passed, failed: parasitics).
  The one failed check is the parasitics of the 2,048 PHY nets that join the
  top's ports to the partitions by abutment, with no wire. It stands on its
  `tool:` row in `signoff/pending` as a limit of the sign-off command, and
  the release bars count an open item as failed. The own check
  `make check-abutted-nets` stands in for it (2,048 of 2,048 abutted, none
  failed). The top is not signed off, and release 1.0 goes ahead on that
  basis.

The release layouts are route-8's: every file whose checksum the layout
tools log came out the same. Apart from the RTL simulation's seconds,
every sign-off figure equals that of the
recorded clean run of commit c620a2f (S6 and T5), whose figures
`runs/signoff.csv` holds. `make signoff` listed two failed steps. One is the
top's sign-off. The other is `make checks-targets`, because its timing-model
check fails 12 of 330 groups (see *Open*). After 9619b52 the repository
adds the release's records, a mended reference model with its self-test in
the landing test, and a new bench case (see *Open*). The RTL, constraints,
flow and sign-off configuration are unchanged since the release.

**RTL freeze.** The RTL was frozen at commit a353a1c. It changed after
that only for the five faults above, at commits 9529631, 744594f and
e8b5716, each with its reason in the specification and the design review.
The outlines are those fixed at the freeze, now set in each level's layout
settings, since the floorplan had derived them from each synthesis:

| Level | Die (um) | Core (um) | Utilization at the floorplan |
|---|---|---|---|
| `lra_channel` | 142.344 x 111.240 | (0.540, 0.540) to (141.804, 110.700) | 52.0% |
| `coronado_lra` | 628.128 x 261.900 | (0, 0) to (628.128, 261.900), with the partitions and SRAMs inside | 53.9% |

![Routed top level: four partitions along the south edge, sixteen SRAMs above them](runs/coronado_lra_route.png)

## Targets and results

The sign-off figures are from R1, the release run of commit 9619b52 on
route-8's layouts. They equal S6's and T5's, the recorded run of c620a2f.
The top's layout figures (clock trees, flat timing, scan shift, floorplan,
Vt mix) come from the same run's `make checks-targets`. The bench, coverage
and mutant figures are R1's. The landing check CI-15 in `runs/runs.csv`
(commit 01410f1, 16 of 16 steps) gave the same figures on the same RTL,
with the bench's new case in the linkup run. SRAM timing rests on the kit's
typical-only SRAM model and is an estimate.

| Target | Limit | lra_channel | coronado_lra | Status |
|---|---|---|---|---|
| Throughput, all lanes up | 1 flit per core cycle | 1.0 (bench) | 1.0 (bench) | met |
| Throughput during a retune | 64 bits per lane per cycle | 64 | 64 | met |
| Idle cycles per lane-set change | at most 4 | 4 | 4, also for a drain during the far end's training | met |
| RX latency | at most 10 core cycles | 7 (10.0 at full skew, straddled flits included) | | met |
| TX latency | at most 8 core cycles | 6 | | met |
| Setup slack at SS | at least 0 | +172.4 ps (R1) | +64.3 ps (R1, through the partition's model of `rx_valid`, which is pessimistic, see *Open*); flat +87.6 ps lane_clk, +173.2 ps core_clk (own check, R1) | partition signed off; top met, not signed off on its `tool:` row |
| Hold slack at FF | at least 0 | +8.4 ps (R1) | +4.7 ps shift, +10.4 ps func (R1); flat +6.6 ps func, +6.8 ps shift (own check, R1) | partition signed off; top met, not signed off on its `tool:` row |
| Insertion, lane_clk | at most 590 ps | 212 ps at SS (port registers, mean) | 482 ps at SS, flat (own check) | met |
| Insertion, core_clk / cfg_clk | at most 700 ps | | 533 / 474 ps at SS, flat | met |
| Skew within a partition | at most 80 ps | | 11.3 ps in each copy, flat | met |
| Skew per domain across the block | at most 100 ps | | lane 69, core 91, cfg 3 ps at SS, flat | met |
| Skew at lane/core and core/cfg crossings | at most 100 ps | | 66 ps at SS, flat | met |
| Vt mix | SLVT at most 35% | 0.1% | 0.6%; 0.2% flat (R1) | met |
| Static IR drop | 1% partition, 2% top | 0.23% VDD, 0.23% VSS (R1) | 1.09% VDD, 1.35% VSS (R1) | met |
| Die area (goal at each level) | the frozen outline | 15,834.35 um2 (R1) | 164,506.7 um2 (R1) | met (goals check) |
| Utilization at the floorplan | 52% / 54% | 52.0% | 53.9% | met (floorplan check) |
| Channels between partitions | at most 12 um | | 12 um or less | met (floorplan check) |
| Divider phase after 20 resets and shift exits | 0 mismatches | | 24 releases, 0 mismatches | met (own check) |
| No unknown control output after reset | none | | none | met (own check) |
| Scan shift through every chain | all shift | 12 chains | 8 + 4 x 12 chains | met (own check) |
| Coverage, lines and branches | at least 90% | 100% and 100% | 100% and 100%, one branch excluded with its reason | met |
| Mutants caught | 85% and 70% | 93% and 95% | 100% and 95% | met |
| Planned size | 25,000 and 18,000 cells | 55,840 synthesized (R1) | 18,932 synthesized of its own (R1) | plan corrected (see the specification) |
| Power, workload at TT | | 24.2 mW (R1) | 232.6 mW, partitions and SRAMs included (R1) | |
| Sign-off verdict | SIGNOFF PASS | PASS (R1, release 1.0) | FAIL under the release bars (R1): only the parasitics of the 2,048 abutted PHY nets, on its `tool:` row; OPEN without the release bars (T5) | partition signed off; top not signed off, on a limit of the sign-off command |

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

In release 1.0 (R1) the hand-off built at both levels from the clean
checkout, with manifests that name commit 9619b52f103b (copies in
`runs/handoff/`). Its standalone SDCs timed as the committed constraints
do, with 0.000 ps of difference in every row at SS and FF in both modes at
both levels (`make check-handoff-timing`). The timing models are judged
against the layouts by `make check-models` (see *Open*).

## Open

- The top is not signed off, because its parasitics check fails on the 2,048
  PHY nets. Each joins a top port to its partition's pin by abutment at the
  die's edge, with no wire, and the extraction writes no net for them. This
  is listed in `signoff/pending` as a limit of the sign-off command
  (`tool:`), and `make check-abutted-nets` stands in for it. In R1, with
  sign-off 1.6d, the check counts those 2,048 nets (of 53,094 loaded nets)
  at SS, TT and FF. The release bars allow no open item, so the verdict is
  SIGNOFF FAIL, with all 29 other checks passed. The own check on that run's
  parasitics found 2,048 of 2,048 abutted with no wire, and no other net
  without parasitics.
- Limits of the design, given in the specification: the four-entry deskew
  ring covers a lane spread of 7 lane cycles only when the earliest lane
  needs the slip (an even delay in the bench), otherwise 6; a corrupted
  marker with no intact copy (one-lane set) reads as data; a receive lane
  whose delay changes under an aligned receiver corrupts flits until the
  receiver searches again (design review S7), so a PHY relock that can move
  a receive lane's delay must be bracketed by retrains through the far end's
  `CONTROL`. The bench found the parity of the first reversed
  in the specification before; the text is corrected.
- Survivors of the sign-off's mutant check, whose own proof did not finish
  on them: partition 8, 13 and 93 and top 91. `make prove-survivors` tries a
  proof of each against a copy of the RTL with the mutant applied
  (`tests/proofs.mk`) and fails unless all are proved. The copies start in
  the same state and see the same inputs. Results on the fixed RTL:

  | Mutant | Change | Assumed | Method | Result |
  |---|---|---|---|---|
  | partition 13 | lane 7's copy of the drain shift never exceeds 2 | every pure drain has at least two majority lanes | induction over all 11,533 matched signals of the receive core | proved (167 s) |
  | top 91 | lane 3's deskew offset in channel 3 is not reset | nothing | 1-induction over the receive core, with lane 3's pointers free to differ only while the receive mask is empty and the receiver unaligned | proved (1,283 s) |
  | partition 93 | one lane's TX gearbox samples the lane reset in every lane cycle | high halves of the lane word are idle while the divider is held (the core domain is then in reset) | 2-induction over both copies of the gearbox | proved (under a second) |
  | partition 8 | the divider's gate enable ignores the hold | the first hold cycle has scan_en high, or comes after two core edges of core reset, which then lasts until 8 lane cycles after the hold | PDR over two copies of the partition, gated registers turned into enabled ones | undecided (no answer in 2,700 s, on the RTL before the fixes and on the fixed RTL) |

  Without its assumption the drain shift is not proved
  (`make prove-survivors-bad`), and the gearbox proof fails in its base case
  (run by hand with the assumption taken out). A one-lane set reached by a
  marker that joins one lane and drops the other could drain with a single
  majority lane and an offset of 3, and mutant 13 would then differ. We have
  not traced that case. For the divider, a first attempt assumed only 8
  lane cycles of `core_rst_n` low before the hold, and PDR found a
  difference at the partition ports within 11 lane cycles: `div_hold` and
  `scan_en` high, then `scan_en` low and `core_rst_n` low while the hold
  stops the core clock, so the core domain never sees its reset, then
  `div_hold` low for one lane cycle and high again. The mutant makes one
  core edge there that the original does not, and `tx_mask` takes the lane
  request sampled before. At the top, a first hold cycle with `scan_en` low
  and the core domain running would need a `scan_en` pulse shorter than the
  hold pipeline (about five lane cycles), which the interface rules out,
  since it holds `scan_en` in each mode. This has not been simulated. The
  proofs take up to 45 minutes each and run outside CI.
- Coverage at the top excludes one branch, the saturation of the 32-bit
  drop counters, with its reason in the top's sign-off configuration.
- Two weaknesses of the bench and the reference model are mended:
  - The late-joining-lane path of a mask change in training is now
    exercised in the bench. It needs no lane delay of 8, only a joining lane
    one core cycle later than the latest lane of the receive mask, because
    the search starts on the newest ring entry in the cycle after the
    receiver loses its alignment. The linkup run ends by readmitting lane 3
    of channel 0 in training with channel 1's lane delays at 3, 1, 1, 5, 1,
    1, 1, 1 (lane 0 to lane 7), and channel 1 must realign one interval
    after the change. The bench cannot see the failed search itself, but
    on a copy of the RTL whose search window takes markers up to six entries
    back (`AGE_NONE` at `DESKEW_DEPTH + 3`), channel 1 aligns on the changed
    marker, 1 to 11 core cycles after the change, and the linkup run fails
    only in this case (run by hand). That copy fails the skew and resets
    runs as well.
  - The reference model's transmitter now takes its target from the two
    requests (`lane_request & (far_request | ~announced)`), puts it in the
    mask of each training marker and on its lanes, and carries the lane
    request in every marker, as the RTL does. The model also announces a
    changed request with a change that keeps its mask and holds a change
    while the far end trains. The self-test case
    `test_far_training_after_drain` retrains the far end during a retune of
    lane 3. The old model sent its training markers on all eight lanes with
    mask FF, and the near receiver searched until the retune had ended. The
    model now sends them on seven lanes with mask F7, the near receiver
    takes them while it stays aligned, and every flit arrives.

  The drain in the far end's training does catch the fault it was written
  for. On a copy of the RTL without the hold of a change while the far end
  trains, the drain cost 84 idle cycles and sent the near end back to
  training, against the limit of 4 (`make check-far-training-hold`, which
  passes).
- Three weaknesses of the quick rejoins are mended:
  - The quick rejoins now catch, on their own, the join lookup that ignores
    the sequence number, the fault they were written for. Before, no join
    came while the drain marker was still in the joining lane's ring. A
    retuned lane's partner of the same delay stayed in the mask, so the join
    was looked up when the joining lane's ring already held the join marker
    and the drain marker 4 cycles before it had left. The pairs drained
    through `LANE_ENABLE` rejoined 6 or 7 cycles after their drain, while a
    lane 2 cycles behind the others keeps the drain marker in its four-entry
    ring only for joins up to 5 cycles after it. The last rounds now make
    each lane of channel 0 the only late one, by 3 core cycles, and drain
    and rejoin it once through `LANE_ENABLE` and then by the `cfg_rst_n`
    sweep. Each lane needs at least one join within 6 cycles of its drain,
    and all 104 come within that (6 cycles through `LANE_ENABLE`, 4 in the
    sweep). On a copy of the bench whose resets run does only link-up and
    the quick rejoins (run by hand), the RTL with that lookup corrupts the
    flits of channel 0 from the first of these joins and returns to training
    (41 errors), and the design passes. The sweep alone, without the
    `LANE_ENABLE` round, fails that RTL as well. In the whole resets run,
    `make check-join-sequence` still stops first at `cfg_rst_n` in the drain
    step of a retune on channel 2.
  - The `cfg_rst_n` sweep, where even a reset at the command write landed
    after the drain, now runs on to four lane cycles before the cfg edge that
    takes the command write. Its last rounds cut a taken command before its
    drain, where the lane must never leave, or the write itself, which the
    slave must not take and which must change nothing at the pins. Each
    lane's sweep ends with a retune of that lane and one of another, which
    must finish without a flag.
  - A drain or rejoin through `LANE_ENABLE`, once held only to a window, must
    send its change marker exactly 4 core cycles after the write's handshake,
    the figure that the interface now gives.
- SRAM timing rests on the kit's typical-only SRAM model.
- The timing models of the route-5 layouts disagree with the timer on the
  same layouts in a few arcs (`make check-models`, 315 groups pass and 15
  fail over both levels and three corners). All other arcs agree within 7.6
  ps. The late clock-to-output of `rx_valid` and eight `rx_flit` bits (8,
  63, 195, 255, 311, 388, 448 and 501) in the partition's models is 204 to
  265 ps too large at SS (92 to 111 ps at FF), and that of `axi_wready` in
  the top's models 229 to 277 ps at SS. Each of these outputs is driven from
  the net of another output port (a chain's `scan_out`, and `axi_awready`),
  and the models take that port at its driver's load limit of 184.32 fF. The
  timer with that load gives the models' figures within 4.2 ps at every
  corner (run record *Timing-model misses on route-5*). The error is
  pessimistic. No setting of the model-writing session removes it without
  giving every output a load limit that the route-5 top exceeds, so the
  models stay as written. A new layout that drives each of these outputs
  from a branch of its own would remove them. The same arc sets the top's
  worst setup path in T5 and R1 (+64.3 ps at SS, from `u_channel3/rx_valid`), so
  that figure is pessimistic by up to 265 ps. Flat, with the partitions'
  netlists and parasitics in place of their models, the worst setup slack
  of the same layouts is +87.6 ps on lane_clk (at `phase_ref`) and +173.2
  ps on core_clk. The top's setup arcs of
  `rst_n` and `cfg_rst_n` count the latency of the synchronizers' clock
  (about 410 ps at SS), which the constraints' max delay ignores, so they
  are optimistic by that much. A Liberty model cannot hold that exception,
  and the integration notes give the chiplet the figures to time these two
  resets with. On route-6, whose layouts differ from route-7's only in two
  resized cells, the check passes 318 groups and fails 12: the partition's
  `rx_valid` and `rx_flit` late arcs and the top's two reset arcs, at each
  corner. There `axi_wready` has a buffer of its own and agrees within
  1 ps. In the clean run of c620a2f (route-8, equal to route-7) the check
  passes the same 318 groups and fails the same 12 (worst: the top's
  `cfg_rst_n` setup, -421.0 ps at SS; the partition's `rx_valid` late
  arc, +265.3 ps at SS), and so it does in the release run R1. The models
  of release 1.0 are written as they stand, with these misses.
- The Murphi models run with `make model`, outside CI. The reference model's
  self-test (`make model-test`) runs in CI.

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
| `make model` | the Murphi models (needs the Debian package rumur) |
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
| `make prove-survivors` | proofs of the surviving mutants (`make prove-survivors-bad`: the drain-shift proof without its assumption, which must not pass) |
