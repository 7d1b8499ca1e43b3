# Tagus-PRM

Tagus-PRM is the posted-receive matcher of one 400 Gb/s HPC NIC port. It holds
up to 1,024 posted receives in four blocks of 256 entries, matches every
incoming message header against them in posting order and returns the oldest
matching receive's buffer descriptor. Each block is one copy of the hardened
partition `prm_part` (ten 64x256 plane SRAMs); the top level `tagus_prm` adds
the ingress, scheduler, block allocator, oldest-block select, four 256x128
descriptor SRAMs, the result queue and an AXI4-Lite register file. It is built
on ASAP7 with RVT and LVT cells only (no SLVT), at 833 MHz.

<img src="runs/images/tagus_prm_signoff_7.png" width="260" alt="tagus_prm, release 1.3, run signoff-7">

**Release 1.3 is commit 0f28b45** (run `release-1.3`, recorded in `runs/release-1.3.rst`). It gates
the SRAM clocks for power. Every plane SRAM and descriptor SRAM is clocked
through a clock gate whose enable is the SRAM's own chip enable, so the
clock energy that the SRAM views charge at every edge is spent only in the
cycles that read or write (*Tagus-PRM implementation plan*, section "Power").
On the bench's `workload` run the partition takes 47.01 mW, against
55.79 mW in release 1.2, and the top 210.63 mW, against 253.79 mW. Release
1.2's result reset, an ECO in that release, is now part of the RTL and the
bench, and both levels were laid out afresh with the release 1.2
floorplans, outlines, pins and settings.

Earlier releases build from their commits: release 1.2 is commit 1f0391e
(run `release-1.2`; `git checkout 1f0391e && make gds-eco` gives the ECO's
top), release 1.1 is commit 954f4aa (run `release-1.1`) and release 1.0 is
commit 7e587e4 (run `release-1.0`). On each, `make signoff` rebuilds and
signs off that release.

**Status: both levels are signed off.** The sign-off command says SIGNOFF
PASS on the partition (29 checks) and on the top (30 checks) in run
`signoff-7`, with both power goals met, and the project's own checks passed
on the same layouts. The release bars pass on the partition (30 checks) and
on the top (31 checks), in run `signoff-7` and again in run `release-1.3`
from a fresh clone of 0f28b45, where `make signoff` rebuilt both levels to
the same GDS with no failed step.

What release 1.3 closed, and what stays open:

- Closed: the port register figure. Sign-off reads the top's core-clock port
  registers within 16.7 ps of their mean arrival (plan 30 ps, bar 60 ps),
  and flat timing within 14.5 ps; release 1.2 read 31.6 ps.
- Closed: the equivalence don't-care. Every proof, in sign-off and in the
  project's own checks, runs with each x of the RTL free, since the RTL now
  defines the result queue's read past its last slot.
- Open: the plane SRAMs are clocked 15.9 to 37.5 ps ahead of the flops that
  drive them at SS and 3.9 to 21.4 ps at FF, against the plan's 30 to 60 ps
  (release 1.2: 1 to 10 ps). Hold closes with 0.59% hold cells.
- Open: the top counts each partition at partition 0's power on the
  workload, so its 210.63 mW holds four copies of 47.01 mW, although
  partitions 2 and 3 take no posts there; the figure is an upper bound.
- Open: the top's west strip is 28 um, set by the logic that gathers at the
  centre channel's mouth; the mouth carries 417 nets on 577 tracks (72%), so
  the layout has little routing margin left there (plan, section "Top").
- Open: two mutants survive at the top, the same as in releases 1.1 and
  1.2. Neither changes any output, for the reasons given in *Tagus-PRM
  verification*, section "Coverage and mutants". The partition's two control
  survivors (plane 7's and plane 5's `targeted` stuck at 1) are caught by a
  bench of the partition at its own ports, which counts for mutants but not
  at a release, where the partition's figure stays 18 of 20.
- Open: the bench's assertions run in `tb/run.sh` and in CI, but not in
  sign-off's own bench runs.
- Open: a stuck-open SRAM clock gate changes only power, so only the SRAM
  clock unit benches see it, outside sign-off's bench (*Tagus-PRM
  verification*, section "SRAM clock rule"). The descriptor store relies on
  the scheduler holding a post's fields until the next post, and on the slot
  plan keeping a read and a write of one block apart; neither is checked at
  its own ports.
- Open: no LVS was run on the hand-off kit's LVS netlist, and the checks
  listed under "Not checked" in *Tagus-PRM integration notes* were not run.
- Open: the design has 100,145 placed instances without fill (4 x 17,614 in
  the partitions and 29,689 at the top, taps included), against the
  statement's figure of about 114,000, because the state lives in the SRAMs
  and `ENTRIES` is at its largest setting. Release 1.2's figure of 88,869
  counted the partitions' taps but not the top's.
- The top's sign-off DRC took 2,281 s of the 42 min 44 s whole run in run
  `signoff-7`.

**RTL freeze:** declared at commit 292328f. Later RTL changes need a reason
from a report, a review or a failing test, and a run record; release 1.3's
is the power report of run `signoff-6` and the plan's section "Power".

## Targets

Figures come from the sign-off command's report of the run named, at SS with
5% OCV, except where the run says otherwise.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock | 833 MHz (1.2 ns) | setup slack +81.8 ps (partition), +104.1 ps (top), +67.0 ps flat; hold +8.8 ps and +5.7 ps at FF, +5.7 ps flat | signoff-7 |
| Power on the workload | partition at most 48.5 mW, top at most 217.0 mW (release bars 50.0 and 228.0) | 47.01 mW partition, 210.63 mW top (release 1.2: 55.79 and 253.79) | signoff-7 |
| SRAM clock gate enables | setup and hold met | worst +230.3 ps setup at SS, +121.8 ps hold at FF (flow's extracted timing) | signoff-7 |
| Posted-and-matched rate | at least 166 M/s | 166.7 M/s | signoff-7, bench run `workload` |
| Unmatched header rate | at least 830 M/s | 833.3 M/s | signoff-7, bench run `miss_rate` |
| Header-to-result latency | at most 9 cycles | 9 cycles | signoff-7, bench run `latency` |
| SLVT instances | 0 | 0 in both levels' final netlist and DEF | signoff-7 |
| Partition utilization | 54% at floorplan | 53.99% | prm_part-place-1 |
| Partition aspect ratio | 1:1 to 1:2 | 1:1.77 (134.0 x 237.3 um core) | prm_part-place-1 |
| Partition outline | at most 32,700 um2 | 32,616 um2 (136.2 x 239.5 um die) | signoff-7 |
| Top outline | at most 175,000 um2 (locked limit 194,000 um2) | 174,889 um2 (351.6 x 497.3 um die); release 1.0 193,581 um2 | signoff-7 |
| Channel width | at most 12 um | 12.0 um (centre and column channels) | tagus_prm-route-2 |
| Pin edges | headers and posts west, results east, AXI4-Lite south | as required, the release 1.2 pins | signoff-7 |
| Routing layers | signals M1 to M7, power M8 and M9 | 0 nets above M7, supplies up to M9 | signoff-7 |
| Placed instances | about 114,000 | 100,145 without fill, taps included | signoff-7 |
| Core insertion delay | at most 595 ps | 442.3 ps, flat across both levels | signoff-7 |
| Control insertion delay | at most 714 ps | 441.6 ps | signoff-7 |
| Skew | at most 100 ps per domain | 38.8 ps core, 1.9 ps control, flat across both levels at SS | signoff-7 |
| Static IR drop | at most 3% per rail (1% partition, 2% top) | 0.21% partition, 1.02% top | signoff-7 |
| Hold buffers | under 10% of cell area | 0.59% partition, 1.66% top (725 hold and port delay cells, 56.9 of 3,423.7 um2) | signoff-7 |
| Port registers | within 30 ps of one arrival per clock | 14.5 ps top core clock (flat); sign-off 16.7 ps, bar 60 ps | signoff-7 |
| Coverage | 90% of lines and branches | 100% and 99.5% (top), 100% and 100% (partition) | signoff-7 |
| Result data outputs after reset | 0 until the first result | 0 in every cycle checked, in all twelve bench runs and the four-state simulation | signoff-7 |
| Equivalence | routed netlists equal to the RTL, no don't-care | both levels, in sign-off and in the project's proof with every x free | signoff-7 |

## Building and testing

You need the installed tools listed in [tools/README.rst](tools/README.rst),
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off. `make` builds every
result from the committed files into `build/`; the technology setup script
(`flow/tech_setup.py`) first makes an SLVT-free copy of the platform there.

The test command, which CI runs, is:

    make ci

It runs, in two lanes, the unit benches, the top-level bench with its
assertions in the simulator named in `tools/`, the project checks on their
bad inputs, the reference model's tests, the sign-off command's lock,
design, bench, coverage and mutant checks on both levels, its lock, design
the partition
flow through global placement and the scan stitch with its floorplan and
scan check, the equivalence check of that netlist against the RTL, and the
sign-off command's early checks on the partition's placement and on the
synthesized top. The top's early checks use partition views written
from the stitched placement, because they judge constraints, not slack.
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
| `make test-unit` | unit benches of the partition, register file and top, and the SRAM clock rule benches with their faulty gates |
| `make report-gates-prm_part`, `make report-gates-tagus_prm` | enable slack of each SRAM clock gate, and each SRAM's lead over its driving flops |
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
