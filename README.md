# Lorient-ACB

Lorient-ACB is the asynchronous copy and barrier unit of one GPU compute unit,
in ASAP7 at 1.125 GHz (888 ps). It holds the compute unit's 64 KB shared
memory as 32 banks of 256 x 64-bit SRAM, serves eight load-store lanes at
64 bytes per cycle, copies 2-D and 3-D tiles from global memory over a
credited fabric at 64 bytes per cycle, and counts arrivals and bytes in
barrier words that wake the warps waiting on them. It is built as a top
(`acb`) over two hardened partitions: a bank group of eight banks placed four
times (`bank_group`, two copies mirrored) and a copy engine (`copy_engine`).

![Top level after placement and clock tree (run 009a)](doc/images/acb_placed.png)

The picture shows the top after its clock tree in run 009a: the four bank
groups in the corners, the copy engine in the middle column, and the top's
logic in the 12 um channels and the south strip that holds every pin.

## Status

The design is **not signed off**. The full-size RTL, the testbench, the
constraints and the floorplans of every level exist, and every level has been
placed and taken through its clock tree at 888 ps. Routing, GDS and the whole
sign-off run are the next stage and have not been run. The RTL is not frozen.
Each figure below names the run that made it, and `runs/` holds the records.
The layout runs 006 to 009 used the RTL of commit 04c5ab6. The two later RTL
changes on the wake path (the copy engine's flush update leaving with its last
sector, and its tag record read straight from the response pins) have been
simulated and proved equivalent after synthesis, but not placed.

The table below lists every target of the specification against what has
been measured.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 27 ps uncertainty | WNS >= 0 | bank group -9.5 ps, copy engine -61.6 ps, top -107.2 ps (clock-tree stage, placement parasitics) | runs 006, 007e, 009a |
| Hold at FF, 8 ps uncertainty | >= 0 | bank group +19.2 ps, copy engine +10.2 ps, top +20.0 ps | runs 006, 007e, 009a |
| Routability (trial global route) | no overflow | bank group 2.4%, copy engine 16.7%, top 15.5% of the die over capacity | runs 006, 007e, 009a |
| Load-store rate, conflict-free | >= 64 B/cycle | 64 | bench `test=workload` |
| Load latency, conflict-free | <= 7 cycles | 6 | bench `test=workload` |
| Copy rate at `TAGS` cycles of fabric latency | >= 64 B/cycle | 64 | bench `test=workload` |
| Wake after the last sector | <= 13 cycles | 11 at the default seed; worst 13 over seeds 1 to 10 | bench `test=workload`; run 011 (`make wake-seeds`) |
| SLVT share | <= 25% of cells | bank group 10.1%, copy engine 4.8%, top 1.3% | synthesis of run 006 (`scripts/vt_share.py`) |
| Utilisation after routing | bank group 54%, copy engine 52% | 52.9% and 49.7% at the clock-tree stage | runs 006, 007e |
| Outline | about 2:1, long side south | 479.7 x 233.3 um (2.06:1) | floorplan |
| Top channels | <= 12 um | 11.2 to 11.9 um | `make check-floorplan-acb` |
| Cells | about 119,000 | 157,700 after synthesis (4 x 28,133 + 25,896 + 19,315) | run 006 |
| Static IR drop | 2.0% top, 0.5% each partition | not run | |
| DRC, LVS, antennas | clean | not run | |

`TAGS`, the number of copy reads at the fabric, is 128: the first synthesis
gave 148,800 cells at 256 and 148,300 at 128, and the specification asks for
the value that comes nearest the estimate of 119,000 cells.

The open items are the copy engine's and the top's setup and routability
above. Their causes and the runs behind them are recorded in `runs/` and in the
Lorient-ACB Design Review, section 5.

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
| `make model` | the protocol and pipeline models (outside CI) |
| `signoff run signoff/LEVEL.toml` | sign-off of one level |

`make ci` runs, at every level, the sign-off command's lock, design, bench
and mutant checks; synthesis of every level with the SLVT share; the bank
group through global placement with its placed checks, the floorplan check
and equivalence of the placed netlist; the early sign-off of every level; and
each project check on a bad input that it must reject.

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
| `doc/` | specification, interface, budgets, floorplan, review, test plan, integration notes |
| `runs/` | the run table and a record of each deciding run |
| `tests/cases/` | bad inputs that the project's own checks must reject |
| `design.json`, `designs/` | the design descriptions of the levels, written by `scripts/design_json.py` |
| `doc/images/` | the placed layouts, scaled by `make pictures` from the flow's pictures |
