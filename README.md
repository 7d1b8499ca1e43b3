# Tagus-PRM

Tagus-PRM is the posted-receive matcher of one 400 Gb/s HPC NIC port. It holds
up to 1,024 posted receives in four blocks of 256 entries, matches every
incoming message header against them in posting order and returns the oldest
matching receive's buffer descriptor. Each block is one copy of the hardened
partition `prm_part` (ten 64x256 plane SRAMs); the top level `tagus_prm` adds
the ingress, scheduler, block allocator, oldest-block select, four 256x128
descriptor SRAMs, the result queue and an AXI4-Lite register file. It is built
on ASAP7 with RVT and LVT cells only (no SLVT), at 833 MHz.

<img src="runs/images/tagus_prm_spares_signoff_8.png" width="260" alt="tagus_prm with its spare cells in red, release 1.4, run signoff-8">

**Release 1.4 is commit 5baeb67** (run `release-1.4`, recorded in `runs/release-1.4.rst`). It adds
spare cells to both levels' base layers, so that a logic fix found after the
base masks are made can be made in the metal and via layers alone. Every
partition holds 26 groups and the top 51, each of fourteen tied-off cells
(two inverters, two NAND2, two NOR2, a NAND3, an AOI21, an OAI21, an AO22
and an XOR2 in LVT, two RVT scan flops and a tie cell), spread so that every
logic cell stands within 24 um of a spare of each type
(*Tagus-PRM implementation plan*, section "Spare cells"; *Tagus-PRM
integration notes*, section "Spare cells", for how a fix uses them). The RTL,
the bench, the outlines, pins and floorplans are those of release 1.3. The
plane SRAMs are no longer clocked ahead of their driving flops, which the
plan now shows they do not need.

Earlier releases build from their commits: release 1.3 is commit 0f28b45
(run `release-1.3`), release 1.2 is commit 1f0391e (run `release-1.2`;
`git checkout 1f0391e && make gds-eco` gives the ECO's top), release 1.1 is
commit 954f4aa (run `release-1.1`) and release 1.0 is commit 7e587e4 (run
`release-1.0`). On each, `make signoff` rebuilds and signs off that release.

**Status: both levels are signed off.** The sign-off command says SIGNOFF
PASS on the partition (29 checks) and on the top (30 checks) in run
`signoff-8`, with both power goals met, and the project's own checks passed
on the same layouts. The release bars pass on the partition (30 checks) and
on the top (31 checks), in run `signoff-8` and again in run `release-1.4`
from a fresh clone of 5baeb67, where `make signoff` rebuilt both levels to
the same GDS with no failed step.

What release 1.4 closed, and what stays open:

- Closed: the plane SRAM lead. The plan asked for 30 to 60 ps; the paths
  that a lead serves need none. With the SRAMs clocked level with their
  drivers (-7.7 to +6.3 ps at SS), the worst SRAM read path has +552.4 ps
  of setup slack at SS and hold repair closes the SRAM inputs at +19.3 ps at
  FF (run `signoff-8`, `make report-gates-prm_part`). The plan's figure was
  corrected, and the partition's tree is shorter for it.
- Closed: the descriptor store's port contract. A checker bound to the
  store's ports holds a post's fields, the spacing of posts and the rule
  that no block is read in its write cycle, on the real scheduler in CI,
  and refuses three planted faults (*Tagus-PRM verification*, section
  "Descriptor store ports").
- Open: the spares' reach of 24 um assumes a one-load, short-net fix with
  one spare stage. Longer nets, fanout and two-stage fixes must be timed
  before a fix is made, and the reach is held at detailed placement and
  only reported on the final layouts (design review, H2 and H7). The spare
  mix has no TIEHI, AND2 or OR2 (H8).
- Open: the top counts each partition at partition 0's power on the
  workload, so its 210.77 mW holds four copies of 47.04 mW although
  partitions 2 and 3 take no posts there; the figure is an upper bound.
- Open: the top's west strip is 28 um, set by the logic that gathers at the
  centre channel's mouth; the mouth carries 417 nets on 577 tracks (72%), so
  the layout has little routing margin left there (plan, section "Top"). No
  spare stands in the mouth.
- Open: two mutants survive at the top, the same as in releases 1.1 to 1.3.
  Neither changes any output, for the reasons given in *Tagus-PRM
  verification*, section "Coverage and mutants". The partition's two control
  survivors (plane 7's and plane 5's `targeted` stuck at 1) are caught by a
  bench of the partition at its own ports, which counts for mutants but not
  at a release, where the partition's figure stays 18 of 20.
- Open: the bench's assertions, the SRAM clock rule benches and the
  descriptor store's port checker run in CI, not in sign-off's own bench
  runs, so a stuck-open SRAM clock gate is seen only there.
- Open: no LVS was run on the hand-off kit's LVS netlist, and the checks
  listed under "Not checked" in *Tagus-PRM integration notes* were not run.
- Open: the design has 100,706 placed instances without fill and spares
  (4 x 17,767 in the partitions and 29,638 at the top, taps included), and
  2,170 spare cells besides, against the statement's figure of about
  114,000, because the state lives in the SRAMs and `ENTRIES` is at its
  largest setting.
- The top's sign-off DRC took 1,002 s of the 18 min 6 s whole run in run
  `signoff-8`.

**RTL freeze:** declared at commit 292328f. Later RTL changes need a reason
from a report, a review or a failing test, and a run record; release 1.4
changes no RTL.

## Targets

Figures come from the sign-off command's report of the run named, at SS with
5% OCV, except where the run says otherwise.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock | 833 MHz (1.2 ns) | setup slack +115.6 ps (partition), +88.9 ps (top), +81.7 ps flat; hold +11.0 ps and +4.5 ps at FF, +4.2 ps flat | signoff-8 |
| Power on the workload | partition at most 48.5 mW, top at most 217.0 mW (release bars 50.0 and 228.0) | 47.04 mW partition, 210.77 mW top (release 1.3: 47.01 and 210.63) | signoff-8 |
| SRAM clock gate enables | setup and hold met | worst +227.1 ps setup at SS, +103.9 ps hold at FF (flow's extracted timing) | signoff-8 |
| Posted-and-matched rate | at least 166 M/s | 166.7 M/s | signoff-8, bench run `workload` |
| Unmatched header rate | at least 830 M/s | 833.3 M/s | signoff-8, bench run `miss_rate` |
| Header-to-result latency | at most 9 cycles | 9 cycles | signoff-8, bench run `latency` |
| SLVT instances | 0 | 0 in both levels' final netlist and DEF | signoff-8 |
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
| Coverage | 90% of lines and branches | 100% and 99.5% (top), 100% and 100% (partition) | signoff-8 |
| Result data outputs after reset | 0 until the first result | 0 in every cycle checked, in all twelve bench runs and the four-state simulation | signoff-8 |
| Spare cells | spread over both levels' logic, tied off | 26 groups in each partition and 51 at the top, every logic cell within 24 um of each type (20.7 um at most) | signoff-8 |
| Equivalence | routed netlists equal to the RTL, no don't-care | both levels, spares in the netlists, in sign-off and in the project's proof with every x free | signoff-8 |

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
partition's placement and on the synthesized top, and the sign-off
command's function checks on the partition. The top's early checks use
partition views written from the placement, because they judge
constraints, not slack.
Each step prints its time (`ci step: NAME N s`).

| Target | What it does |
|---|---|
| `make place-prm_part`, `make place-tagus_prm` | synthesis to detailed placement for each level |
| `make equiv-prm_part` | placed partition netlist against the RTL |
| `make gds-prm_part`, `make gds-tagus_prm` | clock tree, routing, fill and GDS of each level |
| `make handoff` | the hand-off kit of both levels in `build/handoff/`: GDS, LEF, Liberty at three corners, signal and LVS netlists, SPEF, stand-alone SDC and a manifest (see *Tagus-PRM integration notes*) |
| `make handoff-timing` | times the kit in `sta` with no sign-off installation and compares with the sign-off report, within 3 ps |
| `make report-strips` | cells and vertical routes in each strip of the top, and the nets through the centre channel's mouth |
| `make report-hold-cells` | the top's hold and port delay cells by the paths they serve, with the inputs' worst hold and setup |
| `make test-bench` | the top-level bench's fifteen runs with its assertions |
| `make mutant-compare` | the two surviving mutants beside the real design in all bench runs (outside CI) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on both levels, and the project's own checks |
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
| `tb/` | self-checking top-level testbench (locked) |
| `tests/` | unit benches, and the project's own test inputs in `tests/cases/` |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC for each level and mode |
| `flow/` | technology setup and the layout scripts, one per stage |
| `tools/` | tool commands, synthesis script and tool versions |
| `checks/` | the project's own checks for targets that sign-off does not measure |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | plan, interface, integration notes, verification and design review |
| `runs/` | table of runs and a record of each run that decided something |
