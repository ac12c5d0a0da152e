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
flow at 888 ps four times (runs 017 to 020): scan chains stitched, clock
trees, routing, fill and GDS, the partitions' views from their routed
layouts, and the whole sign-off run at each level in both modes. Since run
020 the top routes with no violation: the wait table's entries, its event
stage and the wake moved into the copy engine, whose edges all four groups'
events reach, and the order of the lanes' first waits stayed in the top
beside the lanes (Lorient-ACB Change Proposal: Wait Table in Engine). Run 020
is a whole `make signoff` from a clean clone into an empty build folder.

After run 020 the partitions' outputs were bounded in slew, the wait order
stores its winning word through a register in each lane, and the wait
table's assertions start only after a held reset (runs 021 and 022).

Runs 023 and 024 were made after the machine was replaced, and every level
was first rebuilt from the committed files. The top's command, wake and
fabric pins stand under the copy engine's pins of the same names; the lanes'
send slots and in-flight bits are clocked early after the tree and the
groups' clock pins are evened; the top's M8 and M9 straps are 2 um wide every
6 um; sign-off feeds the top at the bump pads (run 023); and the bank group's
port registers take no enable or decode from the pins (run 024). The copy
engine was signed off in run 025 (SIGNOFF PASS), and its layout is kept.

Run 026 took on the strip's route and the last misses. The bank group's
south edge pairs each lane bit's pin with its far set's, each of the top's
lane pins stands under the group pin that it feeds, and the strip keeps one
M6 strap of each net: the top's global route went from 71 gcell edges over
its adjusted capacity to 2, each by one track, and detailed routing stays
clean (review F-9). Four of the bank group's output budgets moved inward,
within the outside slack that flat timing had found, and a new stage on the
routed wires mends the nets near their slew limit and, in the bank group,
the last setup misses by resizing. The bank group is signed off (SIGNOFF
PASS: setup +4.2 ps, hold +16.8 ps). The top's whole run passes every check
but the drop: sign-off takes each partition's current in along one column
and reads 2.54% (VDD) and 3.18% (VSS) against the top's 2.0%, a case of the
tool that stays pending; `make ir-spread`, the project's own check with the
current spread over each partition's columns, reads 0.87% and 0.93% (review
F-8). Flat timing over all levels meets setup by 10.7 ps and hold by 7.4 ps.

Run 027 moved the 59 fabric read pins from under the copy engine's read
pins to the east channel's mouth, where the read stage's cells stand: the
nets across the strip there fell from 390 to 311 (`make strip-cut`), and the
top's global route is over its adjusted capacity at one gcell edge by one
track, under the copy engine. Eight trials that added capacity or asked the
placer for room moved or multiplied that edge; the strip under the copy
engine carries 353 nets at that cut, most of them the wait order's logic
(review F-9). The top's whole sign-off of run 027 again passes every check
but the drop (setup +22.4 ps, hold +6.1 ps), and flat timing meets setup by
10.7 ps and hold by 6.0 ps.

Run 028 took the hold padding of the fabric response and command inputs out
of the strip under the copy engine, where the strip is fullest. The copy
engine now pads its command and fabric inputs inside its own outline (a
minimum input delay of 20 ps in place of 60 ps, Lorient-ACB Partition
Budgets, section 4.4), and the top clocks the gates of those registers one
buffer early: the hold cells in the strip under the engine fell from 1,061
to 841, and the top's global route ends with no gcell edge over its
adjusted capacity (review F-9). The margin is thin: the same design placed
with two other seeds of the placer leaves one and three edges. Ten other
trials, six of them of the wait order's RTL, were judged at global route and
not kept (runs 028b to 028l). The copy engine is signed off again on its new
layout (SIGNOFF PASS: setup +12.5 ps, hold +13.2 ps); the top's whole
sign-off passes every check but the drop (setup +21.8 ps, hold +5.1 ps), and
flat timing over all levels meets setup by 21.8 ps and hold by 7.0 ps.

The RTL was frozen at commit d9311d9. It changed after the freeze for the
reasons that the reports gave: the wait table's entries into the copy
engine (the top's route, review F-1), the wait order back into the top (a
held wait's round trip, sign-off slack), the store register through the
lanes (the top's slack), and the assertions' reset guard (gate-level
simulation), and the bank group's port registers (sign-off slack, review
F-3, run 024). The RTL is frozen again at commit e091034, and the
south-edge pin order that the load-store neighbour faces is unchanged
(Lorient-ACB Interface, section 8); run 026 moved the lanes' pins along the
edge by up to 20 um, and run 027 the fabric read pins by 8 to 13 um, in that
order. A later RTL change needs a reason from a
report, a review or a failing test.

The table below lists every target of the specification against what has
been measured. Each figure names the run that made it, and `runs/` holds the
records. Run 020 was made with the flow of commit 951a618, runs 021 and 022
with that of commit d1e2c09, runs 023 and 024 with those of the commits
their records name, run 026 with that of commit e4a40cc (the copy
engine's layout of run 023 kept), run 027's top with that of commit
cf4a166 on run 026's partitions, and run 028's copy engine and top with
that of commit 75796fe on run 026's bank group.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 27 ps uncertainty | WNS >= 0 | copy engine +12.5 ps, bank group +4.2 ps (run 026), top +21.8 ps; flat across all levels +21.8 ps | run 028 (whole sign-off of the copy engine and the top, `make flat-timing`); run 026 (bank group) |
| Hold at FF, 8 ps uncertainty | >= 0 | copy engine +13.2 ps, bank group +16.8 ps (run 026), top +5.1 ps; flat +7.0 ps at FF and +18.9 ps at SS | run 028; run 026 |
| Routing | no open, no rule fault | all three levels route with no violation; the top's global route has no gcell edge over its adjusted capacity (tightest window 102%, review F-9) | run 028 (top, copy engine); run 026 (bank group) |
| DRC, LVS | clean | pass at every level | run 028 (top, copy engine); run 026 (bank group) |
| Slew, capacitance, fanout | within the library's limits | pass at every level, the top after its repair stage on the routed wires | run 028 (top, copy engine); run 026 |
| Static IR drop | 2.0% top, 0.5% each partition | bank group 0.349% (run 026), copy engine 0.315%; top 0.92% (VDD) and 0.97% (VSS) by `make ir-spread`, which stands in for sign-off's 2.54% and 3.18% (review F-8) | run 028 (top, copy engine); run 026 |
| Load-store rate, conflict-free | >= 64 B/cycle | 64 | bench `test=workload` |
| Load latency, conflict-free | <= 7 cycles | 6 | bench `test=workload` |
| Copy rate at `TAGS` cycles of fabric latency | >= 64 B/cycle | 64 | bench `test=workload` |
| Wake after the last sector | <= 13 cycles | 11 at the default seed; worst 13 over seeds 1 to 10 | bench `test=workload`; run 011 (`make wake-seeds`) |
| Coverage | >= 90% of lines and branches | passes at every level | sign-off `coverage`, in CI |
| Mutants | sign-off's bars | pass at every level: bank group 93.3% (run 026), copy engine 96.7%, top 96.7% (control 95.0%); the survivors left are argued in the test plan | run 028 (top, copy engine); run 026; sign-off `mutants`, in CI |
| Gate-level simulation | the bench passes on the netlists | pass at every level | run 028 (top, copy engine); run 026 |
| SLVT share | <= 25% of cells | bank group 15.2% (run 026), copy engine 7.8%, top 20.6% of the routed logic cells | run 028 (`make measure-vt-LEVEL`); run 026 |
| Utilisation after routing | bank group 54%, copy engine 52%, each within 1 point | 53.53% and 52.99% | run 026 and run 028 (`make check-routed-LEVEL`); 53.39% and 52.93% by sign-off |
| Outline | about 2:1, long side south | 494.9 x 233.3 um (2.12:1) | floorplan, run 020 |
| Top channels | <= 12 um | 11.2 to 11.9 um | run 028 (`make check-routed-acb`) |
| Cells | about 119,000 | 156,634 after synthesis (4 x 28,082 + 32,703 + 11,603) | run 026 (bank group), run 024 |
| Scan | every chain shifts | all chains of every level, 0 mismatches | run 028 (top, copy engine, `make scan-sim-LEVEL`); run 026 |
| Control outputs after reset | known | all 7 known from reset on | run 028 (`make xprop-sim`) |
| Partition clock at its ports | balanced to the partitions' insertion | mean arrival at SS: top 384.2 ps, groups 359.3 to 398.0 ps, copy engine 375.6 ps | run 028 (`make flat-timing`, `make measure-clocks`) |

`TAGS`, the number of copy reads at the fabric, is 128: the first synthesis
gave 148,800 cells at 256 and 148,300 at 128, and the specification asks for
the value that comes nearest the estimate of 119,000 cells.

The open items are listed in `signoff/pending`, each with its figure, and in
the Lorient-ACB Design Review, section 7.

![Top level after routing (run 028)](doc/images/acb_routed.png)

The picture shows the routed top of run 028: the four bank groups in the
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
| `make signoff` | `make layouts`, the sign-off command at every level, and the own checks below, `make ir-spread` among them |
| `make check-routed-LEVEL` | utilisation, keep-outs, pins, chains and layers of the routed design |
| `make scan-sim-LEVEL` | scan shift through every chain of a netlist |
| `make xprop-sim` | four-state simulation of the top's netlist: every control output known from reset on |
| `make flat-timing`, `make measure-clocks` | flat timing over all levels with each partition's parasitics, and clock insertion and skew at the partition ports |
| `make measure-vt-LEVEL` | SLVT share of a final netlist |
| `make ir-spread` | the top's static drop with each partition's current spread over its columns, which stands in for sign-off's reading of the top (after sign-off; `make ir-spread-bad-input` must fail) |
| `make bump-sources` | sign-off's feed points of the top under its bump pads, from the routed DEF |
| `make model` | the protocol and pipeline models (outside CI) |
| `make pictures` | the routed layouts' pictures in `doc/images` |
| `signoff run signoff/LEVEL.toml` | sign-off of one level |

`make ci` runs, at every level, the sign-off command's lock, design, bench,
coverage and mutant checks; synthesis of every level with the SLVT share; the
bank group through global placement with its scan chains, its placed checks,
the floorplan check, equivalence of the placed netlist and the scan shift
simulation; the early sign-off of every level; and each project check on a
bad input that it must reject. `make signoff` is the full rebuild and judgement
from a clean checkout; run 020 took 163 minutes on this machine.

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
