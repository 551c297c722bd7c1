# Pombal-BTB

Pombal-BTB is the second-level branch target buffer, with bulk region preload, of one core of a
16-core server processor. When the first-level BTB misses or enters a new 4 KB code region, the
block reads the region's branches out of a 3,072-entry table (twelve 256x64 SRAMs, 12 ways of 256
sets) and installs them into the first level, two per cycle. First-level victims and resolved
branches are written back into the table. It is implemented in ASAP7 at 933 MHz (1,072 ps at SS,
0.63 V, 100 C, 5% OCV) in two outlines: revision A and the narrower revision B, which gives 5% of
its width on the east edge to the direction predictor.

![Revision B after routing and the ECO (run F6)](runs/images/f6_revb_route_small.png)

Revision B after routing and the ECO (run F6), the routing view of the flow's final report. The
twelve SRAMs stand in three groups along the south edge, each group around a channel of input and
output registers, and the north band and east column hold the logic.

## Targets and results

The design is **not signed off**. Revision B's routed database of run F6, taken through the ECO,
meets every timing, clock and layout target of the specification: setup +19.5 ps at SS, hold
+10.1 ps at FF, clock slew 36.2 ps at TT, port-register skew 26.4 ps, DRC 0, LVS clean, static
drop 2.30%. Its `signoff run` ends `SIGNOFF FAIL` with 24 checks passed, because two scan nets
that the ECO's chain-end moves left long break the 320 ps slew limit (525 ps at SS), because the
pending rows of `slack` and `clocks` no longer cover a failure, and because the lock-up latch list
named a latch that F6 no longer has (corrected, `--only structure` passes). Record:
`runs/f6_revb_route.rst`.

Revision A's routed database of run F5, taken through the ECO of commit 6e9cc83 (Vt swaps with
the port budgets from the extraction, port buffers at their pins, 21 long nets split, 5 clock pins
moved, 2 chain ends moved, 174 delay cells, 539 nets routed again), passes `slack`, `electrical`,
`equiv`, `ir` and the port-register skew. It stays open on clock slew at TT, 187.0 ps on 3
registers of one leaf, which the ECO could not move to a near leaf, and on one M3 corner-spacing
violation beside a port buffer that the ECO moved, which the ECO's router did not report. An earlier run of the same ECO
broke `equiv` on 271 registers by moving a repair buffer shared between a chain's port path and
functional loads; that is mended. Record: `runs/f5_eco_edits.rst`.

Run F7 took both levels to global route with the tree stage's balance of the gated subtrees, the
port buffers at their pins and the core grid's M5 pairs every 10.8 um: setup +19.9 ps (A) and
+20.6 ps (B) after repair, no overflow (`runs/f7_global_route.rst`). Its detailed routes, and one
`make signoff` of both levels from one commit, are the next runs.

The RTL is frozen as of commit 68be697. After the freeze every RTL change needs a reason from a
report, a review or a failing test, written in its commit and run record.

| target (the specification's) | limit | revision A (run F5, ECO of commit 6e9cc83) | revision B (run F6, ECO of commit 5f9a09b) |
|---|---|---|---|
| core clock, setup, SS, extracted | 1,072 ps | +19.4 ps (TT +167.1, FF +227.1) | +19.5 ps (TT +153.7, FF +204.9) |
| hold, every corner, 8 ps uncertainty | no violation | +23.4 ps at SS, +16.5 at TT, +5.9 at FF | +20.8 ps at SS, +16.7 at TT, +10.1 at FF |
| clock slew at the register clock pins, TT | 60 ps | 187.0 ps, 3 pins over (one leaf) | 36.2 ps |
| port-register skew | within 53.6 ps of the mean | 46.2 ps at SS | 26.4 ps at SS |
| signal slew | 320 ps | passes at every corner | 525 ps at SS on 2 pins of the ECO's chain ends |
| request to first install, uncontended | at most 8 cycles | 7 (bench run `workload`) | 7 |
| 48-entry region, first to last install | at most 24 cycles | 24 (bench run `workload`) | 24 |
| size | about 50,000 cells | 50,737 synthesized, 58,805 routed | 57,253 routed |
| SLVT share | at most 25% of cells | 15.84% | 16.25% |
| utilization | 50% (A), about 55% (B) | 50.4% after placement | 54.6% after placement |
| outline | about 1.6:1, long edge north | 201.582 x 126.360 um | 191.484 x 126.360 um, pins at A's places, nothing in the strip |
| static IR drop per rail | 3% | VSS 2.30%, VDD 1.46% | VSS 2.30%, VDD 1.46% |
| DRC, LVS | clean | DRC 0, LVS clean; one M3 corner-spacing violation in `routing` | DRC 0, LVS clean |
| antennas | clean | `check_antennas` 0; the sign-off command has no ASAP7 antenna rules | the same |
| power, TT, bench run `workload` | | 70.3 mW, of which SRAMs 61.7 mW (estimate) | 70.2 mW, of which SRAMs 61.7 mW (estimate) |
| coverage (sign-off) | 90% of lines and branches | 100% lines, 99.6% branches | the same |
| mutants (sign-off) | 85% of 30, 70% of 20 | 29 of 30, 15 of 20 | 29 of 30, 15 of 20 |
| timing models against the block | within a few ps | every group within 0.9 ps at SS and FF, both modes | every group within 1.2 ps at SS and FF, both modes |

The locked `cells = 100000` is a ceiling at twice the specification's estimate of about 50,000
cells, since synthesis settings alone move the count by half, so the `size` check bounds the
synthesis. The specification's size is met by the project's own count, 50,737 cells synthesized
at filter depth 52 (run F5).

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
and `--only lock,design,bench` on revision B. It synthesizes and places revision A (`make
place-database`, the placement without its report) and floorplans revision B, runs `signoff run
--early` on both databases, and holds both to the floorplan and scan targets with
`scripts/check_floorplan.py` and revision B's floorplan to its boundary with
`scripts/check_boundary.py`. The scan shift simulation and the four-state reset simulation run on
revision A's netlist after the electrical repair of placement (`make place-resized`), beside the
detailed placement, which moves cells but changes no connection. A later step checks that the
placed database gives the same netlist. The reset simulation also runs on the RTL. Steps that do
not depend on each other run side by side, with thread counts for a machine of 15 cores. It prints
one line a step and ends with `ci: N passed, N failed`.

    make signoff

rebuilds both levels from the checkout to GDS, with the ECO on the routed database and the
views, runs the whole `signoff run`
of each level, and then the project's own checks on the final databases and netlists. It runs
outside CI. Both levels run side by side on half the cores each. In run F6, on 14 threads,
synthesis took 5 min, floorplan, placement and the tree stage about 30 min a level, global route 22 min
(B) and 55 min (A); the first pass of B's detailed route took 59 min, and a detailed route of
both levels side by side needs about 40 GB. `make help` lists the targets for single stages and
checks, each for `REV=a` or `REV=b`.

The ECO (`make eco`) times the routed database with its extracted parasitics and the port budgets
taken again from them. It swaps cells to slower Vt flavours for hold and faster ones for setup,
which changes no wire. It then moves port buffers to their pins, splits signal nets over 290 ps of
slew at SS with a buffer halfway to their loads, moves register clock pins over 58 ps of slew at
SS to a near leaf of the same clock gate (or routes their leaf again), and ends a scan chain whose
last register is over 35 ps from the mean clock arrival on one of its own registers near the
mean, with a buffer halfway along the port path where the new end lies over 20 um from it. Delay
cells go in front of the hold misses left. Only the nets that these edits touch are
routed again, in a session on a copy of the block cut down to windows around them, and a net of
the block that the route runs into is routed as well.

## Own checks

`signoff` does not trace scan chains or measure some of the specification's targets, so the
project has short checks of its own. Each was seen to fail on a bad input
(`runs/own_checks.rst`).

| check | command |
|---|---|
| scan shift through all eight chains of a netlist, in Icarus | `make scan-shift REV=a` |
| four-state reset: no control output unknown after reset, netlist and RTL | `make reset-sim REV=a` |
| utilization by the plan's definition, SLVT share, macros, keep-outs, supplies, pin sides, M7 reservation on the routed wires, scan chains, revision B's pins at revision A's places and inside its outline | `make check-layout` |
| revision B inside its boundary: north, west and south pins with revision A's names, layers and rectangles, the die at 95% of A's width with A's height and origin, no cell, wire, via, pin or supply shape in the strip or outside the die | `make check-layout` (`make check-boundary`); its bad inputs `make check-boundary-negative` |
| insertion delay, skew at the port registers and the SRAMs, clock slew | `make clock-report REV=a` |
| proofs that the survivors of the sign-off mutant check change no port, each with a negative variant that must fail | `make mutant-proofs` |
| hand-off views: the abstract's reserved M7 stripes left open, each timing model against the block's own timing within 3 ps, the GDS's macros as placed (the SRAM's missing layout waived by name) | `make views REV=a`; their bad inputs `make views-tests REV=a` |
| the ECO's delay-cell route: every untouched net's wires unchanged, the touched nets carrying their own route | `make check-eco-wires REV=a` (in `make eco`); bad inputs `make check-eco-wires-negative` |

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

- Run F8, ``make signoff`` of commit c72aba8 from a clean clone (2 h 37 min on 14 cores), gave
  `SIGNOFF PASS` for revision B and, once the lock-up latch list named revision A's three latches
  (commit c065010), `SIGNOFF PASS` for revision A on the same database; its own checks passed on
  both final databases (`runs/f8_full_signoff.rst`). One `make signoff` of a single commit giving
  both verdicts, and release 1.0, have not been run. The items below that speak of runs F5 to F7
  are older than run F8.
- One `make signoff` of both levels from a clean checkout of one commit has not been run with the
  present flow. Revision B's result comes from F6's global route, routed again, and the ECO of a
  later commit; revision A's from run F5's routed database and the ECO of a later commit. Run F7
  carries the later tree stage and grid to global route on both levels.
- Detailed routing took 3 h 16 min on 7 threads for revision B in run F6 (15,982 violations after
  the first pass, 2,289 after the second, 0 after the seventh), against the 90 min aimed at. After
  the second pass 53% of the violations lay in the east column, most on M2's end-of-line rules,
  and 316 of the 556 on M3 touched a supply net beside the M5 straps' via stacks. The grid's M5
  pairs now stand 10.8 um apart instead of 5.4 um (run F7, not yet detailed-routed, its static
  drop not yet measured); the east column's density is not yet addressed
  (`runs/f6_revb_route.rst`).
- Revision A: clock slew at TT is 187.0 ps on `tag_compare/hit[10]`, `hit[1]` and
  `channel_write_data[158]`, three registers of run F5's leaf `clknet_leaf_57` that lie up to 24 um
  from its other registers on a wire routed mostly on M2 and M3. No leaf of the ungated tree within
  25 um arrives within 15 ps of theirs, and the ECO's new route of the leaf was no shorter. The
  tree stage of runs F6 and F7 hangs SRAM clock buffers only on nets that clock no register, and
  revision B of run F6 has 36.2 ps.
- Revision B: the ECO moved five chain ends that lay 23 to 40 ps from the mean, within the 53.6 ps
  limit, and two of the moves left scan nets of 525 and 510 ps of slew at SS. The ECO now moves a
  chain end only past 35 ps and buffers a port path over 20 um; that change has not run.
- The ECO's route of the changed nets takes windows that cover most of the die once long nets
  are split or port buffers move (16 min a pass on 4 threads for revision A's 531 nets), and its
  router missed one M3 corner-spacing violation beside a moved port buffer in both runs of
  revision A's ECO, which the final database of A keeps (`runs/f5_eco_edits.rst`).
- Release 1.0 has not been made: it needs one `make signoff` of the release commit and
  `signoff run --release` of both levels.
- The gated subtrees of run F7's tree stage stand from -11.7 to +36.2 ps of the ungated mean in
  revision A and from -10.1 to +29.4 ps in B, 14 of them beyond 20 ps; the balance can shorten a
  chain or strengthen a gate but not pull a late subtree in (`runs/f6_gate_balance.rst`).
- `rtl`: the check pairs registers by name and did not pair the survivor of a merge
  (`stage_current[0]` into `stage_lookup[0]`), although its help states that merged registers are
  handled. The RTL now has no such pair; 28 of 28,046 compare points rest on random cycles in run
  F6's revision B.
- The shift models have no arcs between `clk` and `scan_in[6:0]` or `scan_out[6:0]`, since OpenSTA
  passes no clock edge through a clock gate whose test enable is held at 1.
- The kit ships `fakeram_256x64` without layout, so the SRAMs are empty cells in the GDS, and the
  view's GDS check waives their layout by name.
- Mutant survivors (run F4's RTL): one of the 30 (region steering's context flag after reset,
  which can never act) and four of the 20 control mutants (region steering context, the ARRAY_INDEX case match,
  `read_done` after a write, a staging clock-gate reset term). `make mutant-proofs` proves of each
  that the outputs of its modules are unchanged, or change only in cycles in which nothing reads
  them; the step from there to the ports is taken by reading the RTL (`runs/own_checks.rst`). On the
  RTL of the current-read flags' change the check draws two more control survivors, 90 and 93 (an
  installed-tag filter entry's clock gate not opened in reset), and scored 70% of 20, exactly the
  limit, in one run; in run F5's sign-off it scored 75%, with 93 proved equivalent by the check.
  `make mutant-proofs` proves both by k-induction on the frozen RTL, in 14 tasks: the relation
  between the original's and the mutants' filter state, four entries a task, and then both outputs
  from that relation (`runs/own_checks.rst`). The proof assumes that the fill pointers power up
  equal on every side. An entry left unloaded in reset differs only while it is invalid, which no
  output shows with `scan_en` low, so no functional bench test can catch these two; only a scan
  capture in reset on the netlist would show it. The bench does not wrap a counter (about 4.3e9
  events), and its victim walk stores only ones in the filter address.
- The APB bridge keeps 43 request-data flip-flops without a reset, held by the handshake.
- ASAP7 in this flow has no metal density fill; "fill" is the filler cells.
