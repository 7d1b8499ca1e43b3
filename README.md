# Tagus-PRM

Tagus-PRM is the posted-receive matcher of one 400 Gb/s HPC NIC port. It holds
up to 1,024 posted receives in four blocks of 256 entries, matches every
incoming message header against them in posting order and returns the oldest
matching receive's buffer descriptor. Each block is one copy of the hardened
partition `prm_part` (ten 64x256 plane SRAMs); the top level `tagus_prm` adds
the ingress, scheduler, block allocator, oldest-block select, four 256x128
descriptor SRAMs, the result queue and an AXI4-Lite register file. It is built
on ASAP7 with RVT and LVT cells only (no SLVT), at 833 MHz.

<img src="runs/images/tagus_prm_place_1.png" width="260" alt="tagus_prm after placement">

**Status: not signed off.** Both levels are placed at full size. Clock trees,
routing, GDS and whole sign-off runs are still open; `signoff/pending` lists
every known miss.

## Targets

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock | 833 MHz (1.2 ns) | setup slack after placement: +75.3 ps (partition), +44.2 ps (top), ideal clocks | prm_part-place-1, tagus_prm-place-1 |
| Posted-and-matched rate | at least 166 M/s | 166.7 M/s (unit smoke bench) | smoke bench |
| Unmatched header rate | at least 830 M/s | 833.3 M/s (unit smoke bench) | smoke bench |
| Header-to-result latency | at most 9 cycles | 9 cycles (unit smoke bench) | smoke bench |
| SLVT instances | 0 | 0 in both synthesized netlists and placed partition | prm_part-place-1, tagus_prm-place-1 |
| Partition utilization | 54% at floorplan | 53.99% | prm_part-place-1 |
| Partition aspect ratio | 1:1 to 1:2 | 1:1.77 (134.0 x 237.3 um core) | prm_part-place-1 |
| Channel width | at most 12 um | 12.0 um | tagus_prm-place-1 |
| Placed instances | about 114,000 | 98,956 before clock trees and hold repair (4 x 17,387 + 29,408) | prm_part-place-1, tagus_prm-place-1 |
| Core insertion delay | at most 595 ps | not yet built | |
| Control insertion delay | at most 714 ps | not yet built | |
| Skew | at most 100 ps per domain | not yet built | |
| Static IR drop | at most 3% per rail | not yet run | |
| Hold buffers | under 10% of cell area | not yet run | |

## Building and testing

You need the installed tools listed in [tools/README.rst](tools/README.rst),
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off. `make` builds every
result from the committed files into `build/`; the technology setup script
(`flow/tech_setup.py`) first makes an SLVT-free copy of the platform there.

The test command, which CI runs, is:

    make ci

It runs the unit benches, the project checks on their bad inputs, the
reference model's tests, the sign-off command's lock, design, bench and
mutant checks, the partition flow through detailed placement with its
floorplan and SLVT checks, the equivalence check of the placed partition
against the RTL, and the sign-off command's early checks on both levels.

| Target | What it does |
|---|---|
| `make place-prm_part`, `make place-tagus_prm` | synthesis to detailed placement for each level |
| `make equiv-prm_part` | placed partition netlist against the RTL |
| `make model` | both Murphi models (outside CI) |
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
| `doc/` | plan, interface, integration notes and design review |
| `runs/` | table of runs and a record of each run that decided something |
