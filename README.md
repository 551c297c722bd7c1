# Pombal-BTB

Pombal-BTB is the second-level branch target buffer, with bulk region preload, of one core of a
16-core server processor. When the first-level BTB misses or enters a new 4 KB code region, the
block reads the region's branches out of a 3,072-entry table (twelve 256x64 SRAMs, 12 ways of 256
sets) and installs them into the first level, two per cycle. First-level victims and resolved
branches are written back into the table. It is implemented in ASAP7 at 933 MHz (1,072 ps at SS,
0.63 V, 100 C, 5% OCV) in two outlines: revision A and the narrower revision B, which gives 5% of
its width on the east edge to the direction predictor.

![Revision A after routing (run F4)](runs/images/f4_reva_cells_small.png)

Revision A after routing (run F4): the twelve SRAMs in three groups along the south edge, each
group around a channel of input and output registers; the north band and east column hold the
logic.

## Targets and results

The design is **not signed off**. Run F4 rebuilt both levels from the checkout through routing,
the Vt-swap ECO and GDS, and ran the whole `signoff run` of each. Both end `SIGNOFF OPEN`: every
check passes except `slack`, `clocks`, `electrical` and `rtl`. The `rtl` miss was the check's
pairing of a register that synthesis merges, which the RTL no longer holds, and the check now
passes on run F5's netlist; `slack`, `clocks` and `electrical` stand in `signoff/pending` with
their figures. Run F5, the first `make signoff` as one command, builds the clock tree anew (a
buffer at each clock port, register clusters of at most 25 um, leaf buffers moved to their
registers), and reached revision A's detailed route but no sign-off in the time of its session
(record `runs/f5_third_full_pass.rst`). Figures are from run F4 (record
`runs/f4_second_full_pass.rst`) unless another run is named.

The RTL is frozen as of commit 68be697. After the freeze every RTL change needs a reason from a
report, a review or a failing test, written in its commit and run record.

| target (the specification's) | limit | revision A | revision B |
|---|---|---|---|
| core clock, setup, SS, extracted | 1,072 ps | -30.6 ps, 2 endpoints | -46.6 ps, 12 endpoints |
| hold, every corner, 8 ps uncertainty | no violation | -29.7 ps at FF, 1 scan endpoint | -1.3 ps at FF, 2 endpoints |
| clock slew at the register clock pins, TT | 60 ps | 312 ps, 75 pins over | 151 ps, 106 pins over |
| port-register skew | within 53.6 ps of the mean | passes | passes |
| signal slew | 320 ps | 412 ps, 13 pins over | 778 ps, 57 pins over |
| request to first install, uncontended | at most 8 cycles | 7 (bench run `workload`) | 7 |
| 48-entry region, first to last install | at most 24 cycles | 24 (bench run `workload`) | 24 |
| size | about 50,000 cells | 50,737 synthesized, 58,722 placed | 58,345 placed |
| SLVT share | at most 25% of cells | 16.0% | 16.2% |
| utilization | 50% (A), about 55% (B) | 50.4% after placement | 54.6% after placement |
| outline | about 1.6:1, long edge north | 201.582 x 126.360 um | 191.484 x 126.360 um, pins at A's places |
| static IR drop per rail | 3% | VSS 2.31%, VDD 1.47% | VSS 2.31%, VDD 1.47% |
| DRC, LVS | clean | DRC 0, LVS clean | DRC 0, LVS clean |
| antennas | clean | `check_antennas` 0; the sign-off command has no ASAP7 antenna rules | the same |
| power, TT, bench run `workload` | | 71.5 mW, of which SRAMs 61.7 mW (estimate) | 71.4 mW, of which SRAMs 61.7 mW (estimate) |
| coverage (sign-off) | 90% of lines and branches | 100% lines, 99.6% branches | |
| mutants (sign-off) | 85% of 30, 70% of 20 | 29 of 30, 16 of 20 | |

## Tools

The project needs the machine's `signoff` command, which is its sign-off (`signoff help`), and
OpenROAD-flow-scripts (`$FLOW_HOME`, default `/opt/orfs/flow`) with its Yosys, OpenROAD and
KLayout, Verilator 5, Icarus Verilog, Python 3 and GNU make. `make mutant-proofs` also needs
SymbiYosys (`sby`) with the Yices 2 solver, and `make run-images` needs ImageMagick's `convert`.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests and checks that the committed case files equal the
generator's output. It runs `signoff run --only lock,design,bench,coverage,mutants` on revision A
and `--only lock,design,bench` on revision B. It synthesizes and places revision A and floorplans
revision B, runs `signoff run --early` on both databases, and holds both to the floorplan and scan
targets with `scripts/check_floorplan.py`. On revision A's placed database it runs the scan shift
simulation, and it runs the four-state reset simulation there and on the RTL. It prints one line
a step and ends with `ci: N passed, N failed`.

    make signoff

rebuilds both levels from the checkout to GDS, with the ECO on the routed database (`make eco`:
Vt swaps, then delay cells for the hold misses left) and the views, runs the whole `signoff run`
of each level, and then the project's own checks on the final databases and netlists. It runs
outside CI. In run F5, on 14 threads, synthesis and both global routes took 1 h 5 min, and
revision A's detailed route had not ended after 3 h 25 min (11 violations left from its sixth
pass on), so the run reached neither the ECO nor sign-off, and revision B's detailed route did
not start. `make help` lists the targets for single stages and checks, each for
`REV=a` or `REV=b`.

## Own checks

`signoff` does not trace scan chains or measure some of the specification's targets, so the
project has short checks of its own. Each was seen to fail on a bad input
(`runs/own_checks.rst`).

| check | command |
|---|---|
| scan shift through all eight chains of a netlist, in Icarus | `make scan-shift REV=a` |
| four-state reset: no control output unknown after reset, netlist and RTL | `make reset-sim REV=a` |
| utilization by the plan's definition, SLVT share, macros, keep-outs, supplies, pin sides, M7 reservation on the routed wires, scan chains, revision B's pins at revision A's places and inside its outline | `make check-layout` |
| insertion delay, skew at the port registers and the SRAMs, clock slew | `make clock-report REV=a` |
| proofs that the survivors of the sign-off mutant check change no port, each with a negative variant that must fail; the filter proof of survivors 90 and 93 does not yet end | `make mutant-proofs` |

The design is flat, one netlist in each outline, so flat timing across a hierarchy does not
apply.

## Contents

| folder | content |
|---|---|
| rtl/ | the RTL, one module per file; top `pombal_btb` |
| macros/ | the project's simulation model of `fakeram_256x64` (plain overwrite) |
| model/ | the reference model and the generator of `tests/cases/` |
| tb/ | the self-checking testbench, its port checker, and the scan shift and reset benches |
| constraints/ | `func.sdc`, `shift.sdc` and the flow's `flow.sdc` |
| flow/ | ORFS configuration and hook scripts, floorplan generation |
| signoff/ | the locked limits, each level's configuration and the pending list |
| scripts/ | CI, `make signoff`, the own checks |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the runs table, run records and their pictures |

## Open

- Setup at SS misses by 30.6 ps in A and 46.6 ps in B. Setup fell 70 to 90 ps from the estimate
  at global route to the extracted layout on both levels, and the worst paths start on the tag
  compare's gated clock, whose leaf buffer now stands at the end of a long wire.
- Clock slew at TT reaches 312 ps in A and 151 ps in B against 60 ps (run F4). The tree's sink
  clusters crossed the SRAMs, and leaf buffers that drove the tree builder's dummy loads were not
  moved to their registers. Run F5 limits the clusters to 25 um and moves those leaves too; at
  global route, with placement parasitics at SS, its worst register clock slew is 39.7 ps (A)
  and 53.0 ps (B). Not yet extracted or signed off.
- Port-register skew in revision B at F5's global route, placement parasitics at SS: the port
  registers arrive within 60.6 ps of their mean, over the 53.6 ps limit (A: 20.1 ps). Run F4's B
  passed at sign-off (49.9 ps).
- Signal slew at SS: 13 pins in A and 57 in B over 320 ps; the worst net in B is a 44.6 fF net from
  a `BUFx5` in channel 2 to 37 tag-compare loads, which repair at global route saw under the limit.
- Hold: one scan path in A misses by 29.7 ps at FF, and two paths in B by 1.3 ps (run F4); the
  Vt-swap ECO found no swap left on them. `make eco` now adds delay cells in front of the pins that
  still miss hold and routes their nets again. It was tried only up to the detailed route, on a
  placed database; its detailed route has not yet run. At F5's global route, repair left A's
  hold at -39.7 ps on a scan path (`RSZ-0064`).
- Detailed routing of revision A had not ended after 3 h 25 min on 14 threads in run F5 (26,207
  violations after the first pass, 11 from the sixth on), which kept the run from reaching
  sign-off. M2 and M3 are 55% and 53% used at global route.
- `rtl`: the check pairs registers by name and did not pair the survivor of a merge
  (`stage_current[0]` into `stage_lookup[0]`), although its help states that merged registers are
  handled. The RTL now has no such pair; 29 of 28,046 compare points rest on random cycles.
- Hold repair adds about 5,000 buffers after the tree, mostly on scan paths whose neighbours hang
  on different leaves or clock gates.
- Mutant survivors: one of the 30 (region steering's context flag after reset, which can never
  act) and four of the 20 control mutants (region steering context, the ARRAY_INDEX case match,
  `read_done` after a write, a staging clock-gate reset term). `make mutant-proofs` proves of each
  that the outputs of its modules are unchanged, or change only in cycles in which nothing reads
  them; the step from there to the ports is taken by reading the RTL (`runs/own_checks.rst`). On the
  RTL of the current-read flags' change the check draws two more control survivors, 90 and 93 (an
  installed-tag filter entry's clock gate not opened in reset), and scores 70% of 20, exactly the
  limit. Their proof is written but its induction has not been seen to end, so they are not proved. The
  bench does not wrap a counter (about 4.3e9 events), and its victim walk stores only ones in the
  filter address.
- The APB bridge keeps 43 request-data flip-flops without a reset, held by the handshake.
- ASAP7 in this flow has no metal density fill; "fill" is the filler cells.
- The locked limits give `cells = 100000` as the planned size, while the specification plans
  about 50,000 cells; the size check is therefore looser than the specification.
