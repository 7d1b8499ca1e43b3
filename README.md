# Tagus-PRM

Tagus-PRM is the posted-receive matcher of one 400 Gb/s HPC NIC port. It holds
up to 1,024 posted receives in four blocks of 256 entries, matches every
incoming message header against them in posting order and returns the oldest
matching receive's buffer descriptor. Each block is one copy of the hardened
partition `prm_part` (ten 64x256 plane SRAMs); the top level `tagus_prm` adds
the ingress, scheduler, block allocator, oldest-block select, four 256x128
descriptor SRAMs, the result queue and an AXI4-Lite register file. It is built
on ASAP7 with RVT and LVT cells only (no SLVT), at 833 MHz.

<img src="runs/images/tagus_prm_signoff_2.png" width="260" alt="tagus_prm after routing, run signoff-2">

**Status: signed off at both levels.** The sign-off command says SIGNOFF PASS
on the partition (27 checks) and on the top (29 checks, the levels check
included) in run `signoff-2`, at every corner in both modes, and
`signoff/pending` is empty. The project's own checks passed on the same
layout: flat timing across both levels, the clock-tree, port-register,
hold-buffer, floorplan and SLVT scripts, the scan shift and four-state reset
simulations, and the equivalence of both levels' routed netlists with their
RTL. `make signoff` passed all of this from a clean clone, with the same GDS,
and both levels also pass the sign-off command's release bars (`--release`).
What is still open is listed below.

- The plane macros are clocked only 1 to 10 ps ahead of the flops that drive
  them, against the plan's 30 to 60 ps. Hold closes with 0.46% hold cells,
  and run `prm_part-cts-lead-1` shows why a longer lead was not reached.
- Two mutants survive at the top. Neither changes any output, for the
  reasons given in *Tagus-PRM verification*, section "Coverage and mutants".
- The design has 90,729 placed instances without fill, against the
  statement's figure of about 114,000, because the partition came out
  smaller than planned at 256 entries (run `prm_part-place-1`).
- The equivalence proof of the top takes the RTL's x at the result queue's
  unused index as a don't-care (run `signoff-2`).

**RTL freeze:** declared at commit 292328f. Later RTL changes need a reason
from a report, a review or a failing test, and a run record.

## Targets

Figures come from the sign-off command's report of the run named, at SS with
5% OCV, except where the run says otherwise.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock | 833 MHz (1.2 ns) | setup slack +91.0 ps (partition), +69.3 ps (top), +67.4 ps flat; hold +10.3 ps and +6.0 ps at FF | signoff-2 |
| Posted-and-matched rate | at least 166 M/s | 166.7 M/s | bench `workload` |
| Unmatched header rate | at least 830 M/s | 833.3 M/s | bench `miss_rate` |
| Header-to-result latency | at most 9 cycles | 9 cycles | bench `latency` |
| SLVT instances | 0 | 0 in every netlist and DEF checked | all runs |
| Partition utilization | 54% at floorplan | 53.99% | prm_part-place-1 |
| Partition aspect ratio | 1:1 to 1:2 | 1:1.77 (134.0 x 237.3 um core) | prm_part-place-1 |
| Channel width | at most 12 um | 12.0 um | tagus_prm-place-1 |
| Placed instances | about 114,000 | 90,729 without fill (4 x 17,572 + 20,441 top cells, of which 13,192 are taps) | prm_part-route-1, tagus_prm-route-1 |
| Core insertion delay | at most 595 ps | 411.4 ps, flat across both levels | signoff-2 |
| Control insertion delay | at most 714 ps | 409.7 ps | signoff-2 |
| Skew | at most 100 ps per domain | 42.8 ps core, 2.1 ps control, flat across both levels | signoff-2 |
| Static IR drop | at most 3% per rail (1% partition, 2% top) | 0.25% partition, 0.91% top | signoff-2 |
| Hold buffers | under 10% of cell area | 0.46% partition, 6.72% top | signoff-2 |
| Port registers | within 30 ps of one arrival per clock | 23.6 ps top core clock, 7.9 ps in each partition | signoff-2 |
| Coverage | 90% of lines and branches | 100% and 99.5% (top), 100% and 100% (partition) | signoff-2 |

## Building and testing

You need the installed tools listed in [tools/README.rst](tools/README.rst),
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off. `make` builds every
result from the committed files into `build/`; the technology setup script
(`flow/tech_setup.py`) first makes an SLVT-free copy of the platform there.

The test command, which CI runs, is:

    make ci

It runs the unit benches, the project checks on their bad inputs, the
reference model's tests, the sign-off command's lock, design, bench,
coverage and mutant checks, the partition flow through detailed placement with its
floorplan and SLVT checks, the equivalence check of the placed partition
against the RTL, and the sign-off command's early checks on both levels.

| Target | What it does |
|---|---|
| `make place-prm_part`, `make place-tagus_prm` | synthesis to detailed placement for each level |
| `make equiv-prm_part` | placed partition netlist against the RTL |
| `make gds-prm_part`, `make gds-tagus_prm` | clock tree, routing, fill and GDS of each level |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/` |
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
