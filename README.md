# Lorient-ACB

Lorient-ACB is the asynchronous copy and barrier unit of one GPU compute unit,
in ASAP7 at 1.125 GHz (888 ps). It holds the compute unit's 64 KB shared
memory as 32 banks of 256 x 64-bit SRAM, serves eight load-store lanes at
64 bytes per cycle, copies 2-D and 3-D tiles from global memory over a
credited fabric at 64 bytes per cycle, and counts arrivals and bytes in
barrier words that wake the warps waiting on them. It is built as a top
(`acb`) over two hardened partitions: a bank group of eight banks placed four
times (`bank_group`, two copies mirrored) and a copy engine (`copy_engine`).

![Top level after routing (run 030)](doc/images/acb_routed.png)

The four bank groups stand in the corners, the copy engine in the middle
column, and the top's logic in the channels and the south strip that holds
every pin.

## Status

The closed design is **signed off**. Run 030, one `make signoff` from a
clean clone into an empty build folder at commit 21232ba, gave SIGNOFF PASS
at the bank group, the copy engine and the top, and every one of the
project's own checks passed. The error-bit ECO (an update that leaves no
pending arrivals and a negative byte count sets bit 62 of the barrier word)
is specified, reviewed, patched with its bench cases (`eco/`) and laid into
the signed-off bank group, touching 128 of its 36,866 cells (0.347%); the
bank group and the top over it both give SIGNOFF PASS after it (run 031,
`runs/031_error_bit_eco.rst`). Release 1.0 is not made. From commit
4843283, `make signoff` signs off every level of both databases under the
release bars; its first run from a clean clone gave SIGNOFF PASS under those
bars for the bank group, the copy engine and the ECO'd bank group, each
within 2% of the recorded figures, and was stopped while the two top runs
were still going (run 032, `runs/032_release_bars.rst`).

## Targets and results

Every figure below comes from run 030, one `make signoff` from a clean clone
into an empty build folder at commit 21232ba (`runs/030_clean_signoff.rst`),
unless the row names another run.

| Target | Limit | Measured |
|---|---|---|
| Setup at SS, 5% OCV, 27 ps uncertainty | >= 0 | bank group +4.2 ps, copy engine +12.5 ps, top +21.8 ps; flat over all levels +21.8 ps; estimates, since the SRAM views are typical only with a 10% derate (specification, section 3.1) |
| Hold, 8 ps uncertainty | >= 0 | bank group +16.8 ps, copy engine +13.2 ps, top +5.1 ps (FF); flat +18.9 ps (SS), +7.0 ps (FF); estimates, since the SRAM views are typical only with a 10% derate (specification, section 3.1) |
| Routing, DRC, LVS | clean | pass at every level |
| Slew, capacitance, fanout | library limits | pass at every level |
| Static IR drop, 2.5% per rail | 2.0% top, 0.5% each partition | top 1.53% (VDD), 1.91% (VSS); bank group 0.35%; copy engine 0.24% |
| Power (TT, workload) | 165 mW estimated in the specification | 179.4 mW for the unit |
| Load-store rate, conflict-free | >= 64 B/cycle | 64 |
| Load latency, conflict-free | <= 7 cycles | 6 |
| Copy rate at 128 cycles of fabric latency | >= 64 B/cycle | 64 |
| Wake after the last sector | <= 13 cycles | 11 (worst 13 over seeds 1 to 10, run 011) |
| Mutants | sign-off's bars | bank group 93.3%, copy engine 96.7%, top 96.7% (control 95.0%) |
| SLVT share | <= 25% | bank group 15.2%, copy engine 7.8%, top 20.6% |
| Utilisation after routing | 54% and 52%, within 1 point | bank group 53.53%, copy engine 52.99% |
| Outline | about 2:1, long side south | 494.856 x 233.280 um (2.12:1), at the frozen die areas |
| Top channels | <= 12 um | 11.904 um widest |
| Cells | about 119,000 | 220,108 placed in the routed layouts, 238,906 with the taps (specification, section 2.2); 156,594 at synthesis |
| Scan | every chain shifts | every chain of every level (12 at the top), 0 mismatches |
| Control outputs after reset | known | all 7 |

## Closed and open

Closed at commit 21232ba (run 030): sign-off of every level, the top's
static drop within its share once the limits took each SRAM's power from
its Liberty alone (run 029), and every own check.

Open, each with its record:

* The top's global route has no gcell edge over its adjusted capacity on the
  placer's seed of record, but one to four edges on seeds 2 and 3; three
  attempts did not widen the margin (run 029, review F-9).
* VSS meets the top's drop share by 0.09 points (1.91% against 2.0%); denser
  M7 straps would mend it but cost the strip's route (run 029, review F-8).
* Two surviving mutants are not answered by a test or a proof (copy engine
  7, top control 100); `signoff/pending` lists them with their reasons.
* The error-bit ECO's sign-off (run 031) was made step by step on run 030's
  build. The whole `make signoff` with the ECO and the release bars has not
  yet run to its end: run 032 stopped before the tops' verdicts, the own
  checks after them and the hand-off views, so release 1.0 is not made.

The bench grew after run 030 by two cases that kill mutant survivors, so the
bench, coverage and mutant figures at the head are those of CI.

## Building

The project needs the installed sign-off command (`signoff`), the
OpenROAD-flow-scripts flow in `$FLOW_HOME`, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` names with their
versions and the steps that each runs. `make help` lists every target.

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
