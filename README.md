# Tagus-PRM

Tagus-PRM is the posted-receive matcher of one 400 Gb/s HPC NIC port. It holds
up to 1,024 posted receives in four blocks of 256 entries, matches every
incoming message header against them in posting order and returns the oldest
matching receive's buffer descriptor. Each block is one copy of the hardened
partition `prm_part` (ten 64x256 plane SRAMs); the top level `tagus_prm` adds
the ingress, scheduler, block allocator, oldest-block select, four 256x128
descriptor SRAMs, the result queue and an AXI4-Lite register file. It is built
on ASAP7 with RVT and LVT cells only (no SLVT), at 833 MHz.

<img src="runs/images/tagus_prm_route_2.png" width="260" alt="tagus_prm after routing, run tagus_prm-route-2, signed off in run signoff-4">

**Release 1.1 is commit 954f4aa** (run `release-1.1`). It keeps the RTL,
the partition and every target of release 1.0, shrinks the top's die to
351.6 x 497.3 um (174,889 um2, goal at most 175,000 um2) and cuts its hold
cells from 2,934 to 869. Release 1.0 is commit 7e587e4 (run `release-1.0`,
outline 389.2 x 497.3 um).

**Status: signed off at both levels.** The sign-off command says SIGNOFF
PASS on the partition (28 checks) and on the top (29 checks, the levels
check included), with the outline goals of both levels, in run `signoff-4`,
at every corner in both modes, and `signoff/pending` is empty. The
partition is the one of release 1.0: its RTL, scripts and constraints are
unchanged and its GDS is byte for byte the same. The project's own checks
passed on the same layout: flat timing across both levels, the hand-off
kit's timing against sign-off, the clock-tree, port-register, hold-buffer,
floorplan and SLVT scripts, the scan shift and four-state reset
simulations, and the equivalence of both levels' routed netlists with their
RTL. Run `release-1.1` repeated all of it from a fresh clone, with the
same GDS, and passed the release bars at both levels (29 and 30 checks).
What is still open is listed below.

- The plane macros are clocked only 1 to 10 ps ahead of the flops that drive
  them, against the plan's 30 to 60 ps. Hold closes with 0.45% hold cells,
  and run `prm_part-cts-lead-1` shows why a longer lead was not reached.
- Sign-off reads the latest port register of the top's core clock 31.6 ps
  from the mean arrival at FF (its bar is 60 ps), more than the plan's
  30 ps. The project's flat timing check, which sets the plan's figure,
  reads 25.6 ps. Release 1.0 read 27.9 ps in sign-off.
- The top's west strip is 28 um, set by the logic that gathers at the centre
  channel's mouth; the mouth carries 417 nets on 577 tracks (72%), against
  301 (52%) in release 1.0. The global route left 34 tracks over capacity,
  which the detailed route cleared, so the layout has little routing margin
  left at the mouth (plan, section "Top").
- Two mutants survive at the top. Neither changes any output, for the
  reasons given in *Tagus-PRM verification*, section "Coverage and mutants",
  and `make mutant-compare` shows it in all twelve bench runs. One mutant
  survives in the partition's control logic. It needs `cmd_sel` high on a
  lookup or a clear, which the top never issues, but that rests on reading
  the RTL only, with no test or simulation of the mutant.
- The bench's assertions on the queue pointers and the allocator run in
  `tb/run.sh` and in CI (`make test-bench`), but not in sign-off's own bench
  runs, because its design check allows no bench to reach inside the design.
  The bench is locked at its release 1.0 content.
- The equivalence proof of the top lets the RTL's x take any value. The only
  x that can reach an output is the result queue's head at pointer 15,
  which the pointer assertion shows is never reached in any run of `tb/run.sh`
  (*Tagus-PRM verification*, section "Equivalence don't-care").
- The result data outputs have no reset and are x in simulation until the
  first result, while `res_valid` is low.
- No LVS was run on the hand-off kit's LVS netlist, and the checks listed
  under "Not checked" in *Tagus-PRM integration notes* were not run.
- The design has 88,705 placed instances without fill, against the
  statement's figure of about 114,000, because the state lives in the SRAMs
  and `ENTRIES` is at its largest setting (*Tagus-PRM implementation plan*).

**RTL freeze:** declared at commit 292328f. Later RTL changes need a reason
from a report, a review or a failing test, and a run record.

## Targets

Figures come from the sign-off command's report of the run named, at SS with
5% OCV, except where the run says otherwise.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock | 833 MHz (1.2 ns) | setup slack +91.0 ps (partition), +61.6 ps (top), +64.5 ps flat; hold +10.3 ps and +5.6 ps at FF | signoff-4 |
| Posted-and-matched rate | at least 166 M/s | 166.7 M/s | signoff-4, bench run `workload` |
| Unmatched header rate | at least 830 M/s | 833.3 M/s | signoff-4, bench run `miss_rate` |
| Header-to-result latency | at most 9 cycles | 9 cycles | signoff-4, bench run `latency` |
| SLVT instances | 0 | 0 in both levels' final netlist and DEF | signoff-4 |
| Partition utilization | 54% at floorplan | 53.99% | prm_part-place-1 |
| Partition aspect ratio | 1:1 to 1:2 | 1:1.77 (134.0 x 237.3 um core) | prm_part-place-1 |
| Partition outline | at most 32,700 um2 | 32,616 um2 (136.2 x 239.5 um die) | signoff-4 |
| Top outline | at most 175,000 um2 (locked limit 194,000 um2) | 174,889 um2 (351.6 x 497.3 um die); release 1.0 193,581 um2 | signoff-4 |
| Channel width | at most 12 um | 12.0 um (centre and column channels) | tagus_prm-route-2 |
| Pin edges | headers and posts west, results east, AXI4-Lite south | as required; AXI4-Lite pins at x 13.0 to 37.9 um | signoff-4 |
| Routing layers | signals M1 to M7, power M8 and M9 | 0 nets above M7, supplies up to M9 | signoff-4 |
| Placed instances | about 114,000 | 88,705 without fill (4 x 17,572 + 18,417 top cells, of which 11,369 are taps) | signoff-4 |
| Core insertion delay | at most 595 ps | 363.9 ps, flat across both levels | signoff-4 |
| Control insertion delay | at most 714 ps | 336.8 ps | signoff-4 |
| Skew | at most 100 ps per domain | 41.9 ps core, 2.2 ps control, flat across both levels | signoff-4 |
| Static IR drop | at most 3% per rail (1% partition, 2% top) | 0.25% partition, 1.21% top | signoff-4 |
| Hold buffers | under 10% of cell area | 0.45% partition, 2.14% top (869 hold and port delay cells; release 1.0 2,934, 6.72%) | signoff-4 |
| Port registers | within 30 ps of one arrival per clock | 25.6 ps top core clock, 7.9 ps in each partition (flat); sign-off 31.6 ps, bar 60 ps | signoff-4 |
| Coverage | 90% of lines and branches | 100% and 99.5% (top), 100% and 100% (partition) | signoff-4 |

## Building and testing

You need the installed tools listed in [tools/README.rst](tools/README.rst),
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off. `make` builds every
result from the committed files into `build/`; the technology setup script
(`flow/tech_setup.py`) first makes an SLVT-free copy of the platform there.

The test command, which CI runs, is:

    make ci

It runs the unit benches, the top-level bench with its assertions, the
project checks on their bad inputs, the
reference model's tests, the sign-off command's lock, design, bench,
coverage and mutant checks, the partition flow through detailed placement with its
floorplan and SLVT checks, the equivalence check of the placed partition
against the RTL, and the sign-off command's early checks on both levels.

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
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, and the project's own checks |
| `make model` | both Murphi models (outside CI; `make setup-model` installs the checker) |
| `make test-unit` | unit benches of the partition, register file and top |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | behavioural models of the two SRAM macros |
| `tb/` | self-checking top-level testbench |
| `tests/` | unit benches, and the project's own test inputs in `tests/cases/` |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC for each level and mode |
| `flow/` | technology setup and the layout scripts, one per stage |
| `tools/` | tool commands, synthesis script and tool versions |
| `checks/` | the project's own checks for targets that sign-off does not measure |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | plan, interface, integration notes, verification and design review |
| `runs/` | table of runs and a record of each run that decided something |
