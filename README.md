# Lorient-ACB

Lorient-ACB is the asynchronous copy and barrier unit of one GPU compute unit,
in ASAP7 at 1.125 GHz (888 ps). It holds the compute unit's 64 KB shared
memory as 32 banks of 256 x 64-bit SRAM, serves eight load-store lanes at
64 bytes per cycle, copies 2-D and 3-D tiles from global memory over a
credited fabric at 64 bytes per cycle, and counts arrivals and bytes in
barrier words that wake the warps waiting on them. It is built as a top
(`acb`) over two hardened partitions: a bank group of eight banks placed four
times (`bank_group`, two copies mirrored) and a copy engine (`copy_engine`).

![Top level after routing (run 034, the layout of run 035)](doc/images/acb_routed.png)

The four bank groups stand in the corners, the copy engine in the middle
column, and the top's logic in the channels and the south strip that holds
every pin.

## Status

The design is laid out and signed off at every level under the release
bars, except that the project's own flat timing check fails on its
partition port budgets. Run 035, `make signoff` from a clean clone into an
empty build folder at commit feca2d6, gave SIGNOFF PASS with the release
bars applied at the bank group, the copy engine, the top and, for the
error-bit ECO (an update that leaves no pending arrivals and a negative byte
count sets bit 62 of the barrier word), the ECO'd bank group and the top
over it (`runs/035_release_run.rst`). Each level's main figures lie within
the specification's share of those that run 034 recorded, and the layouts
are those of run 034. The closed top's run was killed for memory beside the
other top run and ran again alone, and `make signoff` now runs the two top
runs one after the other. Release 1.0 is not made while flat timing fails.

## Targets and results

Every figure below comes from run 035 (`runs/035_release_run.rst`), whose
figures equal run 034's, unless the row names another run. Setup and hold are estimates, since the
SRAM views are typical only with a 10% derate (specification, section 3.1).

| Target | Limit | Measured |
|---|---|---|
| Setup at SS, 5% OCV, 27 ps uncertainty | >= 0 | bank group +4.2 ps, copy engine +21.8 ps, top +31.0 ps; flat over all levels +26.5 ps |
| Hold, 8 ps uncertainty | >= 0 | bank group +16.8 ps, copy engine +12.0 ps, top +5.9 ps (FF); flat +22.3 ps (SS), +5.6 ps (FF) |
| Partition port budgets, flat | every row met | 173 of 696 rows over (worst -352.7 ps); not met, see below |
| Routing, DRC, LVS | clean | pass at every level |
| Slew, capacitance, fanout | library limits | pass at every level |
| Static IR drop, 2.5% per rail | 2.0% top, 0.5% each partition | top 1.53% (VDD), 1.91% (VSS); bank group 0.35%; copy engine 0.31% |
| Power (TT, workload) | 165 mW estimated in the specification | 179.3 mW for the unit |
| Load-store rate, conflict-free | >= 64 B/cycle | 64 |
| Load latency, conflict-free | <= 7 cycles | 6 |
| Copy rate at 128 cycles of fabric latency | >= 64 B/cycle | 64 |
| Wake after the last sector | <= 13 cycles | 11 (worst 13 over seeds 1 to 10, run 011) |
| A warp's next wait after a held one | the specification's 7 cycles, or 8 when first launched in the cycle of the earlier wait's event (section 8.3) | 7, from one lane and across lanes (bench case `wait_spacing_exact`); 8 when first launched 6 cycles after the earlier one |
| Mutants | sign-off's bars | bank group 96.7%, copy engine 96.7%, top 100% (control 95.0%); the ECO'd bank group 93.3% |
| SLVT share | <= 25% | bank group 15.2%, copy engine 8.3%, top 15.1% |
| Utilisation after routing | 54% and 52%, within 1 point | bank group 53.53%, copy engine 52.91% |
| Outline | about 2:1, long side south | 494.856 x 233.280 um (2.12:1), at the frozen die areas |
| Top channels | <= 12 um | 11.904 um widest |
| Cells | about 119,000 | 221,177 placed in the routed layouts, 239,975 with the taps (specification, section 2.2); 157,834 at synthesis |
| Scan | every chain shifts | every chain of every level (12 at the top), 0 mismatches |
| Control outputs after reset | known | all 7 |

## Closed and open

Closed at commit feca2d6 (run 035, under the release bars): sign-off of
every level of the closed design and of the error-bit ECO, and the own
checks other than the port budgets of flat timing. No script or patch of an ECO or a metal change was
left unneeded by the new layout: the error-bit ECO runs on the unchanged bank
group as before, and the top's flow has no patches of its own instances.

Open, each with its record:

* Flat timing fails on its port budgets: 173 of 696 partition port budget
  rows are over (102 in the functional mode, 71 in shift), although setup and
  hold are met across the hierarchy in both modes at SS and FF. The budgets
  are neither re-derived nor met (`signoff/pending`, row flat-budgets). Of
  the 39 port groups over somewhere in run 035, 27 would fit with their
  budget moved alone; read port by port, 59 of the 100 ports over would fit
  a budget of their own and 41 would not, nearly all of them the crossing
  lanes' (`runs/035_release_run.rst`, section 5). The crossing requests reach
  the near group's pins up to 404 to 509 ps after the clock in the four
  placements, where the budget document plans 170 ps: they start at the
  top's lane queue entries and pass the send-slot select. They need the
  top's request paths brought within the budget, or budgets of their own,
  and a new layout of both partitions.
* The top's global route has 341 gcell edges over their adjusted capacity on
  the placer's seed of record (none in run 030), all with free tracks, nearly
  all in the south strip between x = 150 and 250 um, west of the copy engine;
  detailed routing is clean. Seeds 2 and 3 were not tried on this layout
  (review F-9).
* VSS meets the top's drop share by 0.09 points (1.91% against 2.0%); denser
  M7 straps would mend it but cost the strip's route (run 029, review F-8).
* Every surviving mutant of the closed design in runs 034 and 035 is
  answered. Copy engine survivor 7
  (`setup_start_plane_row` loaded in the idle and ready states) is proved
  equal to the RTL at every output of the tile setup and the walker after a
  reset, by k-induction in a miter of the two with lemmas on the register
  (`make mutant-induction-setup_plane_row`, run in CI); the equivalence
  checker's own comparisons of it ended inconclusive and stay listed as open
  cases. The proof covers the setup and the walker, not the whole copy
  engine. Top control survivor 102, entry 7 of bank group 1's update queue,
  is proved equal to the RTL after reset in a wrapper that feeds the queue
  from the copy engine's byte fold (`make mutant-proof-update_fifo_tail`,
  run in CI). Bank group survivor 12 of run 034 is killed by a case of the
  pressure run added after that run, and run 035's bank group check lists
  it as caught (test plan, section 5).
* Survivor 3 of the ECO'd bank group's mutant check (the test pin of bank
  1's G3 clock gate inverted) has no bench case or proof yet; the test plan
  answers the closed design's survivors only (run 035, section 3).
* Release 1.0 is not made while flat timing fails.

## Building

The project needs the installed sign-off command (`signoff`), the
OpenROAD-flow-scripts flow in `$FLOW_HOME`, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` names with their
versions and the steps that each runs, and SymbiYosys with Yices for the
proof by induction of `tests/proofs.mk`. `make help` lists every target.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command) |
| `make layouts` | every level from synthesis to GDS, the partitions first |
| `make signoff` | `make layouts`, the ECO's layout stage, the sign-off command at every level of both databases under the release bars, the project's own checks on both, and the hand-off views of both |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC of every level, after `make layouts` |
| `make eco-tree` | the error-bit ECO's RTL, reference model and bench, patched into a copy under `build/eco` |
| `make eco-signoff` | the ECO alone: its layout stage on the routed bank group, its views, the top's GDS over it, sign-off of both and the own checks after it (once the closed design is laid out and its partitions signed off) |
| `make eco-handoff` | every level's hand-off views after the ECO |
| `signoff run signoff/LEVEL.toml` | sign-off of one level; `make signoff SIGNOFF_RUN_FLAGS=--record` renews `runs/signoff.csv` after a change that moves the figures |

The specification, interface, budgets, floorplan, design review, test plan
and integration notes are in `doc/`, the record of every deciding run in
`runs/`, and the open items in `signoff/pending`.
