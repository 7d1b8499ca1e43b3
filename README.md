# Tagus-PRM

Tagus-PRM is the posted-receive matcher of one 400 Gb/s HPC NIC port. It holds
up to 1,024 posted receives in four blocks of 256 entries, matches every
incoming message header against them in posting order and returns the oldest
matching receive's buffer descriptor. Each block is one copy of the hardened
partition `prm_part` (ten 64x256 plane SRAMs); the top level `tagus_prm` adds
the ingress, scheduler, block allocator, oldest-block select, four 256x128
descriptor SRAMs, the result queue and an AXI4-Lite register file. It is built
on ASAP7 with RVT and LVT cells only (no SLVT), at 1 GHz in release 1.6 and
833 MHz up to release 1.5.

<img src="runs/images/tagus_prm_signoff_11.png" width="200" alt="tagus_prm of release 1.6 with its four partitions, routed at the released outline, the layout of run signoff-11 (flow/tagus_prm/picture.tcl)">

**Release 1.6 is commit d1fc1e2, the 1 GHz grade** (run `release-1.6`,
recorded in `runs/release-1.6.rst`). It is the block of release 1.5,
CONTROL.POST_PAUSE included, laid out afresh with `clk` at 1.0 ns and
`ctl_clk` at 2.0 ns, with the same ports, outlines, pin edges and pin order,
and every limit of the specification. Both sign-off configurations include
the specification's limits and then the grade's
(`signoff/*_1ghz.limits.toml`). The main line holds release 1.6: the post
pause is in `rtl/`, and the release 1.5 ECO stage builds from release 1.5's
commit. The plan's section "Release 1.6: 1 GHz grade" derives the budgets
and the four RTL retimings that the grade needed, none of which adds a cycle
(*Tagus-PRM implementation plan*); run `grade-1` found the paths, runs
`grade-2` and `signoff-10` the first layouts and the outline fault.

**Status of release 1.6: both levels are signed off at 1 GHz.** The
sign-off command says SIGNOFF PASS on the partition (30 checks) and the top
(31 checks) in run `release-1.6`, from a fresh clone of d1fc1e2 with an
empty build folder and home, where `make signoff` rebuilt both levels to the
same GDS as run `signoff-11`, wrote the hand-off kit of both levels and ran
every project check with no failed step; the release bars pass on both
(`signoff run --release`: 30 and 31 checks). The figures below come from run `signoff-11`, whose layouts
were built from commit bd66fe8 (the same GDS), at SS with 5% OCV unless a
row says otherwise.

| Target at 1 GHz | Required | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 ns (1 GHz), `ctl_clk` 2.0 ns | setup slack +54.8 ps (partition), +29.2 ps (top), +39.3 ps flat; hold +4.3 ps and +5.6 ps at FF, +6.3 ps flat | signoff-11 |
| Posted-and-matched rate | at least 199 M/s | 200 M/s (bench at sign-off's period of 1.0 ns) | signoff-11, run `workload` |
| Unmatched header rate | at least 995 M/s | 1,000 M/s | signoff-11, run `miss_rate` |
| Header-to-result latency | at most 9 cycles | 9 cycles | signoff-11, run `latency` |
| Power on the workload | partition at most 58.2 mW, top at most 260.4 mW | 50.26 mW partition, 224.85 mW top (upper bound, each partition at partition 0's power) | signoff-11 |
| Outlines | release 1.5's, top at most 175,000 um2 | partition 136.188 x 239.490 um (32,616 um2), top 351.648 x 497.340 um (174,890 um2) | signoff-11 |
| Core insertion delay and skew | at most 595 ps, 100 ps | 374.2 ps, 33.2 ps over the flops (81.4 ps with macros), flat | signoff-11, flat check |
| Control insertion delay and skew | at most 714 ps, 100 ps | 335.5 ps, 1.7 ps, flat | signoff-11, flat check |
| LVT cells | unrestricted, no SLVT | 957 of 15,913 logic cells in the partition (6.7% of cell area), 4,967 of 18,953 at the top (17.1%); 0 SLVT | signoff-11, counted from the final DEF |
| Spare reach | every logic cell within 24 um of each type | 19.8 um (partition), 19.1 um (top) | signoff-11, `make check-spares` |
| Scan chains | every chain shifts | 12 chains, the flat check of both netlists | signoff-11 |

What release 1.6 leaves open: hold is thin at FF (+4.3 ps in the
partition, on `cmd_` inputs against their budget; +6.3 ps flat across both
levels). The top counts each partition at partition 0's power, so its power
is an upper bound. The design has 102,152 placed instances (logic cells,
taps and SRAMs, each partition counted four times; fill, decap and the 2,422
cells of the spare groups, their tie cells included, left out), counted from
the final DEFs of run `signoff-11`, below the statement's figure of about
114,000 for the reason given for release 1.5 below. Two release 1.5 items
were not measured again on the grade's layouts and stay open: the centre
channel's mouth, and LVS of the kit's LVS netlist. The
RTL changes of release 1.6 (the post pause from its patch and four
retimings) name their report, review row or test in their commits and in the
plan, under the RTL freeze. One mutant survives at the top (94, a decoder output that
no port can show; `make mutant-compare` finds no output different in the
twelve runs), and at a release, where only the design's own bench counts,
the partition keeps one more (16, caught by the partition bench's
`clear_edge` run). The before-and-after table against run `signoff-9`, with
the worst path of each class, is in `runs/signoff-11.rst`.

Earlier releases build from their commits: release 1.5 is commit c9d535c
(run `release-1.5`), release 1.4 is commit 5baeb67 (run `release-1.4`),
release 1.3 is commit 0f28b45 (run `release-1.3`), release 1.2 is commit
1f0391e (run `release-1.2`; `git checkout 1f0391e && make gds-eco` gives its
ECO top), release 1.1 is commit 954f4aa (run `release-1.1`) and release 1.0
is commit 7e587e4 (run `release-1.0`). On each, `make signoff` rebuilds and
signs off that release.

## Release 1.5

**Release 1.5 is commit c9d535c** (run `release-1.5`, recorded in `runs/release-1.5.rst`). It
adds one register bit, CONTROL[1] POST_PAUSE, which holds `post_ready` low
while it is 1 (*Tagus-PRM interface*, section "Post pause"). The change is a
metal-only ECO on the routed release 1.4 top: 14 of its spare cells (groups
`axi_02`, `axi_01` and `west_13`) make the register, its read-back and the
gating of the post ready register, and no cell is added, removed, moved or
resized. The ports, pins, outline, partition and power grid are those of
release 1.4. Twelve top masks change, M2 to M7 and V1 to V6; M1, V0 and
everything below, M8, M9 and the partition do not (*Tagus-PRM integration
notes*, section "Release 1.5: masks and register"). Scan chain 9 now holds
the register's flop, so it is 1,478 flops long with a true output.

The release 1.4 RTL, bench and scripts are unchanged, so `make` still builds
both release 1.4 layouts. The RTL and bench changes are patches in `eco/`
that make applies to a copy in `build/eco`, and the ECO is a scripted stage
on the routed release 1.4 top (`make eco-gds`; *Tagus-PRM implementation
plan*, section "Release 1.5: post pause ECO").

**Status of release 1.5: every level is signed off.** The sign-off command says SIGNOFF
PASS on the ECO top (31 checks, configuration
`signoff/tagus_prm_eco.toml`) in run `signoff-9`, with its `[frozen]` check
on the routed release 1.4 top, no cell added, removed, moved or resized, and
the power and area goals met. The partition and the release 1.4 top keep
their release 1.4 sign-off (run `signoff-8`), and `make signoff` runs the
sign-off command on all three. The release bars pass on all three in run
`release-1.5` (32, 30 and 31 checks), from a fresh clone of c9d535c, where
`make signoff` rebuilt everything to the same GDS as runs `signoff-8` and
`signoff-9` with no failed step.

What release 1.5 closed, and what stays open:

- Closed: the design review rows that waited for the first fix. The new
  paths were estimated from placement and timed routed, the 133 um net and
  the two-stage fixes included (H2); the used flop hangs on an ungated
  control clock leaf within 1 ps of its partners and meets hold at FF (H3);
  the `[frozen]` check excepts nothing (H4); the spare check holds every
  unused spare input on its tie net and every used one off it (H5); the
  used flop is on chain 9 and the kit's chain description says so (H9).
- Closed: the seventh design review (J1 to J13) of the ECO plan and the
  interface, answered in both before the sign-off of record.
- Open: the bench does not check that `post_ready` is unknown before any
  control reset, does not write the pause at the edges around the end of a
  flush (only around the end of the plane clear), and does not release the
  control reset before the core reset at power-up.
- Open: POST_PAUSE has no reset at power-up but the control reset, so the
  control reset must be applied at power-up with or before the core reset
  (J1); the integration notes say so.
- Open: the free spares near the AXI4-Lite corner now stand up to 41.3 um
  from the farthest logic cell there (NAND3), beyond the 24 um reach; a
  later fix in the register file takes cells from farther groups (H7, H8).
- Open: hold margins are thin at the top (+4.5 ps, flat +4.2 ps at FF), as
  in releases 1.3 and 1.4.
- Open: the top counts each partition at partition 0's power on the
  workload, so its power holds four copies of 47.04 mW although partitions
  2 and 3 take no posts there; the figure is an upper bound.
- Open: the top's west strip is 28 um, and the centre channel's mouth
  carries 417 nets on 577 tracks (72%).
- Open: two mutants survive at the top, the same as in releases 1.1 to 1.4
  (*Tagus-PRM verification*, section "Coverage and mutants").
- Open: the bench's assertions, the SRAM clock rule benches, the descriptor
  store's port checker and the mutant check of the new logic run in CI and
  `make signoff`, not in sign-off's own bench runs.
- Open: no LVS was run on the hand-off kit's LVS netlist, and the checks
  listed under "Not checked" in *Tagus-PRM integration notes* were not run.
- Open: the design has 100,706 placed instances without fill and spares,
  and 2,170 spare cells besides (14 of them now used), against the
  statement's figure of about 114,000, because the state lives in the SRAMs
  and `ENTRIES` is at its largest setting.

**RTL freeze:** declared at commit 292328f. Later RTL changes need a reason
from a report, a review or a failing test, and a run record. Release 1.5's
RTL change is the patch `eco/rtl.patch`, asked for by its work order, and
`rtl/` stays as in release 1.4.

## Targets of release 1.5 (833 MHz)

Figures come from the sign-off command's report of the run named, at SS with
5% OCV, except where the run says otherwise. Run `signoff-9` signed off the
release 1.5 top; the partition's figures, and the top's where the ECO leaves
them as they were, are those of run `signoff-8`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock | 833 MHz (1.2 ns) | setup slack +115.6 ps (partition, signoff-8), +88.9 ps (top), +81.7 ps flat; hold +11.0 ps and +4.5 ps at FF, +4.2 ps flat | signoff-9 |
| Power on the workload | partition at most 48.5 mW, top at most 217.0 mW (release bars 50.0 and 228.0) | 47.04 mW partition (signoff-8), 210.77 mW top | signoff-9 |
| Metal-only ECO | no cell added, removed, moved or resized; base layers, ports, pins and outline as released | 0, 0, 0, 0; `[frozen]` passed with nothing excepted, 38 nets rewired, 280.3 um of wire added | signoff-9 |
| Masks changed | none below the fix layers (M1 to M7, V1 to V6) | M2 to M7 and V1 to V6; M1 and every base layer unchanged | signoff-9 |
| New paths of the ECO | setup and hold met, with spares and metal only | worst +142.3 ps setup at SS, +13.4 ps hold at FF (extracted); estimates before routing +110.1 and +11.2 ps | eco-1 |
| SRAM clock gate enables | setup and hold met | worst +227.1 ps setup at SS, +103.9 ps hold at FF (flow's extracted timing) | signoff-8 |
| Posted-and-matched rate | at least 166 M/s | 166.7 M/s, POST_PAUSE at 0 | signoff-9, bench run `workload` |
| Unmatched header rate | at least 830 M/s | 833.3 M/s | signoff-9, bench run `miss_rate` |
| Header-to-result latency | at most 9 cycles | 9 cycles | signoff-9, bench run `latency` |
| SLVT instances | 0 | 0 in both levels' final netlist and DEF, and the ECO top's | signoff-9 |
| Partition utilization | 54% at floorplan | 53.99% | prm_part-place-1 |
| Partition aspect ratio | 1:1 to 1:2 | 1:1.77 (134.0 x 237.3 um core) | prm_part-place-1 |
| Partition outline | at most 32,700 um2 | 32,616 um2 (136.2 x 239.5 um die) | signoff-8 |
| Top outline | at most 175,000 um2 (locked limit 194,000 um2) | 174,889 um2 (351.6 x 497.3 um die); release 1.0 193,581 um2 | signoff-8 |
| Channel width | at most 12 um | 12.0 um (centre and column channels) | tagus_prm-route-2 |
| Pin edges | headers and posts west, results east, AXI4-Lite south | as required, the release 1.2 pins | signoff-8 |
| Routing layers | signals M1 to M7, power M8 and M9 | 0 nets above M7, supplies up to M9 | signoff-8 |
| Placed instances | about 114,000 | 100,706 without fill and spares, taps included; 2,170 spare cells besides | signoff-8 |
| Core insertion delay | at most 595 ps | 435.5 ps, flat across both levels | signoff-8 |
| Control insertion delay | at most 714 ps | 446.0 ps | signoff-8 |
| Skew | at most 100 ps per domain | 38.8 ps core, 2.6 ps control, flat across both levels at SS | signoff-8 |
| Static IR drop | at most 3% per rail (1% partition, 2% top) | 0.21% partition, 1.02% top | signoff-8 |
| Hold buffers | under 10% of cell area | 1.38% partition, 2.02% top (872 hold and port delay cells, 71.3 of 3,528.8 um2) | signoff-8 |
| Port registers | within 30 ps of one arrival per clock | 13.1 ps top core clock (flat); sign-off 14.6 ps, bar 60 ps | signoff-8 |
| Coverage | 90% of lines and branches | 100% and 99.5% (patched top), 100% and 100% (partition, signoff-8) | signoff-9 |
| Mutants of the new logic | every one caught | 14 of 14, by the patched bench | signoff-9 |
| Result data outputs after reset | 0 until the first result | 0 in every cycle checked, in all twelve bench runs and the four-state simulation | signoff-8 |
| Spare cells | spread over both levels' logic, tied off | 26 groups in each partition and 51 at the top, every logic cell within 24 um of each type (20.7 um at most, signoff-8); release 1.5 uses 14 of the top's, and every unused input stays tied | signoff-9 |
| Equivalence | routed netlists equal to the RTL, no don't-care | both levels, spares in the netlists, in sign-off and in the project's proof with every x free; the ECO top against the patched RTL, the used spare flop matched to `post_pause_q` | signoff-8, signoff-9 |

## Building and testing

You need the installed tools listed in [tools/README.rst](tools/README.rst),
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off. `make` builds every
result from the committed files into `build/`; the technology setup script
(`flow/tech_setup.py`) first makes an SLVT-free copy of the platform there.

The test command, which CI runs, is:

    make ci

It runs in two lanes. The first runs the sign-off command's lock, design,
bench, coverage and mutant checks on the top, the unit benches (with the
SRAM clock rule benches and the descriptor store's port checker, each also
on its planted faults), the top-level bench with its assertions in the
simulator named in `tools/`, and the reference model's tests. The second
lays the partition out from synthesis through detailed placement, spare
cells included, and then runs the project checks on their bad inputs, the
floorplan, scan and spare check of that placement, the equivalence proof of
its netlist against the RTL, the sign-off command's early checks on the
partition's placement and on the synthesized top, the sign-off command's
function checks on the partition. The first lane also runs the reset and
pause gap bench in both simulators, with its wrong expectations. The top's early checks use
partition views written from the placement, because they judge
constraints, not slack.
Each step prints its time (`ci step: NAME N s`).

| Target | What it does |
|---|---|
| `make place-prm_part`, `make place-tagus_prm` | synthesis to detailed placement for each level |
| `make equiv-prm_part` | placed partition netlist against the RTL |
| `make gds-prm_part`, `make gds-tagus_prm` | clock tree, routing, fill and GDS of each level |
| `make handoff` | the hand-off kit in `build/handoff/` of the partition and the top: GDS, LEF, Liberty at three corners, signal and LVS netlists, SPEF, stand-alone SDC, the top's scan chain description and a manifest (see *Tagus-PRM integration notes*) |
| `make handoff-timing` | times the kit in `sta` with no sign-off installation and compares with the sign-off report, within 3 ps |
| `make report-strips` | cells and vertical routes in each strip of the top, and the nets through the centre channel's mouth |
| `make report-hold-cells` | the top's hold and port delay cells by the paths they serve, with the inputs' worst hold and setup |
| `make test-bench` | the top-level bench's sixteen runs with its assertions |
| `make test-gaps` | the reset and pause gap bench in both simulators, then each check on a wrong expectation |
| `make mutant-compare` | the two surviving mutants beside the real design in all bench runs (outside CI) |
| `make signoff` | both levels from a clean checkout to GDS, the hand-off kit, the sign-off command on the partition and the top, and the project's own checks |
| `make model` | both Murphi models (outside CI; `make setup-model` installs the checker) |
| `make test-unit` | unit benches of the partition, register file and top, the SRAM clock rule benches with their faulty gates, and the descriptor store's port checker with its planted faults |
| `make report-gates-prm_part`, `make report-gates-tagus_prm` | enable slack of each SRAM clock gate, each SRAM's lead over its driving flops, and the slack of its read data and inputs |
| `make check-spares` | the spare cells of both levels against the plan: counts per region, tie-offs, open outputs, keep-outs and reach |
| `make check-output-path`, `make xprop-tagus_prm` | the result data outputs' path from register to pin, and the four-state reset simulation |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | behavioural models of the two SRAM macros |
| `tb/` | self-checking top-level testbench (locked), and the reset and pause gap bench |
| `tests/` | unit benches, and the project's own test inputs in `tests/cases/` |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC for each level and mode |
| `flow/` | technology setup and the layout scripts, one per stage |
| `tools/` | tool commands, synthesis script and tool versions |
| `checks/` | the project's own checks for targets that sign-off does not measure |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | plan, interface, integration notes, verification and design review |
| `runs/` | table of runs and a record of each run that decided something |
| `designs/` | the design descriptions that the sign-off command reads |
