# Tagus-PRM

Tagus-PRM is the posted-receive matcher of one 400 Gb/s HPC NIC port. It holds
up to 1,024 posted receives in four blocks of 256 entries, matches every
incoming message header against them in posting order and returns the oldest
matching receive's buffer descriptor. Each block is one copy of the hardened
partition `prm_part` (ten 64x256 plane SRAMs); the top level `tagus_prm` adds
the ingress, scheduler, block allocator, oldest-block select, four 256x128
descriptor SRAMs, the result queue and an AXI4-Lite register file. It is built
on ASAP7 with RVT and LVT cells only (no SLVT), at 833 MHz.

<img src="runs/images/tagus_prm_result_reset_1.png" width="260" alt="tagus_prm after the result reset ECO, run result_reset-1, sign-off runs signoff-5 and signoff-6">

**Release 1.2 is commit 1f0391e** (run `release-1.2`), the result reset ECO on release 1.1's routed top:
the result data outputs `res_hit`, `res_index`, `res_msg_id` and `res_desc` now
read 0 after every core reset until the first result (*Tagus-PRM
interface*, section "Results"). The RTL and bench change are patches in
`eco/`, applied by make to a copy of the sources, and the layout change is a
scripted ECO (`flow/result_reset/`) that adds 164 cells and reroutes 353 nets
with no release 1.1 cell moved, removed or resized. The partition is not
touched. Release 1.1 is commit 954f4aa (run `release-1.1`) and release 1.0
is commit 7e587e4 (run `release-1.0`). Both stay buildable from their
commits: `git checkout 954f4aa && make gds-tagus_prm` gives
`build/tagus_prm/layout/final.gds` with SHA-256 `4a3e14b2eff452b5...`, and
the same target on this commit still builds that top unchanged, as the
ECO's start.

**Status: both levels are signed off.** The sign-off command says SIGNOFF
PASS on the partition (28 checks, run `signoff-5`; the partition has not
changed since) and on the changed top from its own configuration (31
checks, run `signoff-6`), whose `[frozen]` figures are within their goals.
The release bars pass on the partition (29 checks) and on the top (32
checks), in run `signoff-6` and again in run `release-1.2` from a fresh
clone of 1f0391e, where `make signoff` rebuilt every level to the same GDS
with no failed step. The first release attempt, at commit c6789ac, failed
the top's release bars on equivalence (below).

The top's first sign-off (run `signoff-5`) left its equivalence with the
resynthesized change open: the release 1.1 RTL reads an x where the 15-slot
result queue is read at pointer 15, which the pointer never takes, and
release 1.1's netlist and the resynthesis gave it different values in the
155 result port registers. The patch `eco/prm_fifo_past_last.patch` now
defines that read, in the patched sources only, as the value that release
1.1's netlist gives (the OR of slots 14, 13, 11 and 7), so the layout needs
no change and the equivalence passes (*Tagus-PRM implementation plan*,
section "Release 1.2: result reset ECO"). The resynthesized netlist, which
only the equivalence check reads, grew by 521 cells for it.

The project's own checks passed on the changed layout (runs `signoff-6`
and `release-1.2`): flat timing across
both levels, the hand-off kit's timing against sign-off, the clock-tree,
port-register, hold-buffer, floorplan and SLVT scripts, the scan shift and
four-state reset simulations, the data outputs' path from register to pin,
and the equivalence of both levels' routed netlists with their RTL. Open
items:

- The plane macros are clocked only 1 to 10 ps ahead of the flops that drive
  them, against the plan's 30 to 60 ps. Hold closes with 0.45% hold cells,
  and run `prm_part-cts-lead-1` shows why a longer lead was not reached.
- Sign-off reads the latest port register of the top's core clock 31.6 ps
  from the mean arrival at FF (its bar is 60 ps), more than the plan's
  30 ps. The project's flat timing check, which sets the plan's figure,
  reads 25.6 ps.
- The top's west strip is 28 um, set by the logic that gathers at the centre
  channel's mouth; the mouth carries 417 nets on 577 tracks (72%), so the
  layout has little routing margin left there (plan, section "Top").
- Two mutants survive at the top, the same as in release 1.1. Neither
  changes any output, for the reasons given in *Tagus-PRM verification*,
  section "Coverage and mutants". The partition's two control survivors
  (plane 7's and plane 5's `targeted` stuck at 1) are caught by a bench of
  the partition at its own ports, which counts for mutants but not at a
  release, where the partition's figure stays 18 of 20.
- The bench's assertions run in `tb/run.sh` and in CI, but not in
  sign-off's own bench runs. The bench is locked at its release 1.0
  content; release 1.2's bench changes are the patch `eco/tagus_prm_tb.patch`.
- The project's equivalence proof of the release 1.1 top lets the RTL's x
  at the result queue's pointer 15 take any value (*Tagus-PRM
  verification*, section "Equivalence don't-care"); the release 1.2 ECO's
  proof runs without it, since the patch defines that read.
- No LVS was run on the hand-off kit's LVS netlist, and the checks listed
  under "Not checked" in *Tagus-PRM integration notes* were not run.
- The design has 88,869 placed instances without fill, against the
  statement's figure of about 114,000, because the state lives in the SRAMs
  and `ENTRIES` is at its largest setting (*Tagus-PRM implementation plan*).
- The sign-off DRC of the top took 1,888 s of the 35 min 9 s whole run in
  run `signoff-6` (3,097 s in run `signoff-5`, with other jobs on the
  machine).

**RTL freeze:** declared at commit 292328f. Later RTL changes need a reason
from a report, a review or a failing test, and a run record.

## Targets

Figures come from the sign-off command's report of the run named, at SS with
5% OCV, except where the run says otherwise.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock | 833 MHz (1.2 ns) | setup slack +91.0 ps (partition), +57.1 ps (top), +46.9 ps flat; hold +10.3 ps and +5.6 ps at FF | signoff-5, signoff-6 |
| Posted-and-matched rate | at least 166 M/s | 166.7 M/s | signoff-5, bench run `workload` |
| Unmatched header rate | at least 830 M/s | 833.3 M/s | signoff-5, bench run `miss_rate` |
| Header-to-result latency | at most 9 cycles | 9 cycles | signoff-5, bench run `latency` |
| SLVT instances | 0 | 0 in both levels' final netlist and DEF | signoff-5, signoff-6 |
| Partition utilization | 54% at floorplan | 53.99% | prm_part-place-1 |
| Partition aspect ratio | 1:1 to 1:2 | 1:1.77 (134.0 x 237.3 um core) | prm_part-place-1 |
| Partition outline | at most 32,700 um2 | 32,616 um2 (136.2 x 239.5 um die) | signoff-5 |
| Top outline | at most 175,000 um2 (locked limit 194,000 um2) | 174,889 um2 (351.6 x 497.3 um die), unchanged by the ECO; release 1.0 193,581 um2 | signoff-6 |
| Channel width | at most 12 um | 12.0 um (centre and column channels) | tagus_prm-route-2 |
| Pin edges | headers and posts west, results east, AXI4-Lite south | as required, pins unchanged by the ECO; AXI4-Lite pins at x 13.0 to 37.9 um | signoff-6 |
| Routing layers | signals M1 to M7, power M8 and M9 | 0 nets above M7, supplies up to M9 | signoff-6 |
| Placed instances | about 114,000 | 88,869 without fill (4 x 17,572 + 18,581 top cells, of which 11,369 are taps) | signoff-5, signoff-6 |
| Core insertion delay | at most 595 ps | 363.9 ps, flat across both levels | signoff-5, signoff-6 |
| Control insertion delay | at most 714 ps | 336.8 ps | signoff-5, signoff-6 |
| Skew | at most 100 ps per domain | 41.9 ps core, 2.2 ps control, flat across both levels | signoff-5, signoff-6 |
| Static IR drop | at most 3% per rail (1% partition, 2% top) | 0.25% partition, 1.21% top | signoff-5, signoff-6 |
| Hold buffers | under 10% of cell area | 0.45% partition, 2.13% top (869 hold and port delay cells, 72.9 of 3,424.1 um2, as in release 1.1) | signoff-5, signoff-6 |
| Port registers | within 30 ps of one arrival per clock | 25.6 ps top core clock, 7.9 ps in each partition (flat); sign-off 31.6 ps, bar 60 ps | signoff-5, signoff-6 |
| Coverage | 90% of lines and branches | 100% and 99.5% (top), 100% and 100% (partition) | signoff-5, signoff-6 |
| ECO cells added | at most 328 (twice the plan's 164) | 164 | signoff-6 |
| ECO nets rerouted | at most 640 (twice the plan's 320) | 353 | signoff-6 |
| ECO start cells moved or removed | 0 | 0 moved, 0 removed, 0 resized; die, pins and clock tree unchanged | signoff-6 |
| Result data outputs after reset | 0 until the first result | 0 in every cycle checked, in all twelve bench runs and the four-state simulation | signoff-6 |
| ECO equivalence | routed ECO equal to the resynthesized change | 5,913 of 5,913 registers, 199 of 199 outputs | signoff-6 |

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
and bench checks on the release 1.2 ECO's patched sources, the partition
flow through global placement and the scan stitch with its floorplan and
scan check, the equivalence check of that netlist against the RTL, and the
sign-off command's early checks on the partition's placement and on the
synthesized top and ECO. The top's early checks use partition views written
from the stitched placement, because they judge constraints, not slack.
Each step prints its time (`ci step: NAME N s`).

| Target | What it does |
|---|---|
| `make place-prm_part`, `make place-tagus_prm` | synthesis to detailed placement for each level |
| `make equiv-prm_part` | placed partition netlist against the RTL |
| `make gds-prm_part`, `make gds-tagus_prm` | clock tree, routing, fill and GDS of each level |
| `make gds-eco` | release 1.2: patches a copy of the sources (`make eco-sources`), and runs the result reset ECO on the routed release 1.1 top to its GDS in `build/tagus_prm_result_reset/` |
| `make equiv-eco`, `make xprop-eco`, `make check-output-path-eco` | the ECO's routed netlist against the patched RTL, its four-state reset simulation, and the data outputs' path from register to pin |
| `make handoff` | the hand-off kit of both levels in `build/handoff/`, the top from the ECO's layout: GDS, LEF, Liberty at three corners, signal and LVS netlists, SPEF, stand-alone SDC and a manifest (see *Tagus-PRM integration notes*) |
| `make handoff-timing` | times the kit in `sta` with no sign-off installation and compares with the sign-off report, within 3 ps |
| `make report-strips` | cells and vertical routes in each strip of the top, and the nets through the centre channel's mouth |
| `make report-hold-cells` | the top's hold and port delay cells by the paths they serve, with the inputs' worst hold and setup |
| `make test-bench` | the top-level bench's fifteen runs with its assertions |
| `make mutant-compare` | the two surviving mutants beside the real design in all bench runs (outside CI) |
| `make signoff` | every level from a clean checkout to GDS, the ECO included, the sign-off command on the partition and the changed top, and the project's own checks |
| `make model` | both Murphi models (outside CI; `make setup-model` installs the checker) |
| `make test-unit` | unit benches of the partition, register file and top |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | behavioural models of the two SRAM macros |
| `tb/` | self-checking top-level testbench (locked; release 1.2 changes it by patch) |
| `eco/` | release 1.2's patches to the RTL, the bench and the four-state bench |
| `tests/` | unit benches, and the project's own test inputs in `tests/cases/` |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC for each level and mode |
| `flow/` | technology setup and the layout scripts, one per stage |
| `tools/` | tool commands, synthesis script and tool versions |
| `checks/` | the project's own checks for targets that sign-off does not measure |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | plan, interface, integration notes, verification and design review |
| `runs/` | table of runs and a record of each run that decided something |
