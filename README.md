# Lorient-ACB

Lorient-ACB is the asynchronous copy and barrier unit of one GPU compute unit,
in ASAP7 at 1.125 GHz (888 ps). It holds the compute unit's 64 KB shared
memory as 32 banks of 256 x 64-bit SRAM, serves eight load-store lanes at
64 bytes per cycle, copies 2-D and 3-D tiles from global memory over a
credited fabric at 64 bytes per cycle, and counts arrivals and bytes in
barrier words that wake the warps waiting on them. It is built as a top
(`acb`) over two hardened partitions: a bank group of eight banks placed four
times (`bank_group`, two copies mirrored) and a copy engine (`copy_engine`).

## Status

The design is **not signed off**. Every level has been taken through the whole
flow at 888 ps three times (runs 017 to 019): scan chains stitched, clock
trees, routing, fill and GDS, the partitions' views from their routed
layouts, and the whole sign-off run at each level in both modes. The two
partitions route clean and pass the IR-drop share. The copy engine passes
every sign-off check (SIGNOFF PASS); the bank group misses setup by 42 ps at
its lane request ports. The top does not route clean: its strip under the copy engine,
the only way across the die, is over capacity, so its routed database still
holds shorts and opens, and its timing checks cannot read the parasitics of
that layout. The RTL is frozen at commit d9311d9 (the far lanes through the
bank groups); a later RTL change needs a reason from a report, a review or a
failing test.

The table below lists every target of the specification against what has
been measured. Each figure names the run that made it, and `runs/` holds the
records. The layouts and sign-off runs of run 019 were made with the flow of
commit 7dd8fa6; the testbench cases added after them (commit 1b9a08f) were
judged by the sign-off command's bench, coverage and mutant checks at every
level.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 27 ps uncertainty | WNS >= 0 | copy engine met; bank group -42.1 ps (308 ends); top not judged (parasitics unreadable), flat -267.3 ps over its unclosed routes | run 019 |
| Hold at FF, 8 ps uncertainty | >= 0 | both partitions met; flat -11.3 ps at FF and -16.4 ps at SS over the unclosed top | run 019 |
| Routing | no open, no rule fault | bank group and copy engine clean; top 66,070 violations left | run 019 |
| DRC, LVS | clean | bank group and copy engine pass; top fails on its routing faults | runs 017 to 019 |
| Static IR drop | 2.0% top, 0.5% each partition | bank group 0.276% (VDD) and 0.251% (VSS), copy engine 0.315% and 0.296%; top not run | run 019 |
| Load-store rate, conflict-free | >= 64 B/cycle | 64 | bench `test=workload` |
| Load latency, conflict-free | <= 7 cycles | 6 | bench `test=workload` |
| Copy rate at `TAGS` cycles of fabric latency | >= 64 B/cycle | 64 | bench `test=workload` |
| Wake after the last sector | <= 13 cycles | 11 at the default seed; worst 13 over seeds 1 to 10 | bench `test=workload`; run 011 (`make wake-seeds`) |
| Coverage | >= 90% of lines and branches | passes at every level | sign-off `coverage`, in CI |
| Mutants | sign-off's bars | pass at every level | sign-off `mutants`, in CI |
| SLVT share | <= 25% of cells | bank group 14.0%, copy engine 13.2%, top 17.8% of the routed logic cells | run 019 (`make measure-vt-LEVEL`) |
| Utilisation after routing | bank group 54%, copy engine 52%, each within 1 point | 54.15% and 53.79% (over by 0.79) | run 019 (`make check-routed-LEVEL`) |
| Outline | about 2:1, long side south | 479.7 x 233.3 um (2.06:1) | floorplan |
| Top channels | <= 12 um | 11.2 to 11.9 um | run 019 (`make check-routed-acb`) |
| Cells | about 119,000 | 157,548 after synthesis (4 x 28,559 + 23,959 + 19,353) | run 018 |
| Scan | every chain shifts | 12 chains of the routed top, 0 mismatches | run 019 (`make scan-sim-acb`) |
| Control outputs after reset | known | all 7 known from clock edge 3 | run 019 (`make xprop-sim`) |
| Partition clock at its ports | balanced to the partitions' insertion | partitions' registers 23 to 41 ps (SS) before the top's, within 13 ps at FF | run 019 (`make measure-clocks`) |

`TAGS`, the number of copy reads at the fabric, is 128: the first synthesis
gave 148,800 cells at 256 and 148,300 at 128, and the specification asks for
the value that comes nearest the estimate of 119,000 cells.

The open items are listed in `signoff/pending`, each with its figure, and in
the Lorient-ACB Design Review, sections 5 and 7. The largest is the top's routing,
whose cause is recorded in runs 013 to 016 and 019; the change proposed for
it, the wait table held in the copy engine, has been reviewed but not made. Where the sign-off command could
not judge the top (its parasitics), the project's own flat timing
(`make flat-timing`) stands in, on the router's own extraction of the top.

![Top level after routing (run 019)](doc/images/acb_routed.png)

The picture shows the routed top of run 019: the four bank groups in the
corners, the copy engine in the middle column, and the top's logic in the
12 um channels and the south strip that holds every pin.

## Building and checking

The project needs the installed sign-off command (`signoff`), the
OpenROAD-flow-scripts flow in `$FLOW_HOME`, and the synthesis, layout,
simulation and equivalence tools named in the tool notes in `tools/`, which
also say which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command) |
| `make synth-LEVEL` | synthesis of `acb`, `bank_group` or `copy_engine` |
| `make eq-LEVEL`, `make eq-placed-LEVEL` | equivalence of the synthesised or placed netlist with the RTL |
| `make place-LEVEL` | floorplan, pins, grid, scan flops and global placement |
| `make repair-LEVEL`, `make cts-LEVEL` | repair and clock tree |
| `make check-floorplan-LEVEL`, `make placed-checks-LEVEL` | the floorplan and placement targets |
| `make route-LEVEL`, `make final-LEVEL` | routing, fill, GDS and the final DEF and netlist |
| `make abstract-LEVEL` | a partition's LEF and timing views, one corner a session |
| `make layouts` | every level from synthesis to GDS, the partitions first |
| `make signoff` | `make layouts`, the sign-off command at every level, and the own checks below |
| `make check-routed-LEVEL` | utilisation, keep-outs, pins, chains and layers of the routed design |
| `make scan-sim-LEVEL` | scan shift through every chain of a netlist |
| `make xprop-sim` | four-state simulation of the top's netlist: every control output known from reset on |
| `make flat-timing`, `make measure-clocks` | flat timing over all levels with each partition's parasitics, and clock insertion and skew at the partition ports |
| `make measure-vt-LEVEL` | SLVT share of a final netlist |
| `make model` | the protocol and pipeline models (outside CI) |
| `make pictures` | the routed layouts' pictures in `doc/images` |
| `signoff run signoff/LEVEL.toml` | sign-off of one level |

`make ci` runs, at every level, the sign-off command's lock, design, bench,
coverage and mutant checks; synthesis of every level with the SLVT share; the
bank group through global placement with its scan chains, its placed checks,
the floorplan check, equivalence of the placed netlist and the scan shift
simulation; the early sign-off of every level; and each project check on a
bad input that it must reject. `make signoff` is the full rebuild and judgement
from a clean checkout, and takes a few hours.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | behavioural models of the SRAM macros and the clock gate cell |
| `tb/` | the top-level testbench and its reference model |
| `model/` | the Murphi models of the barrier protocol and the bank pipeline |
| `constraints/` | constraints of every level by mode |
| `flow/` | the layout flow's settings and scripts by level |
| `tools/` | the tool include, the synthesis script and the tool notes |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface, budgets, floorplan, review, test plan, integration notes, the change proposal for the wait table |
| `runs/` | the run table and a record of each deciding run |
| `tests/cases/` | bad inputs that the project's own checks must reject |
| `design.json`, `designs/` | the design descriptions of the levels, written by `scripts/design_json.py` |
| `doc/images/` | the routed layouts, scaled by `make pictures` from the final DEFs |
