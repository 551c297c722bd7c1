# Pombal-BTB

Pombal-BTB is the second-level branch target buffer, with bulk region preload, of one core of a
16-core server processor. When the first-level BTB misses or enters a new 4 KB code region, the
block reads the region's branches out of a 3,072-entry table (twelve 256x64 SRAMs, 12 ways of 256
sets) and installs them into the first level, two per cycle. First-level victims and resolved
branches are written back into the table. It is implemented in ASAP7 at 933 MHz (1,072 ps at SS,
0.63 V, 100 C, 5% OCV) in two outlines: revision A and the narrower revision B, which gives 5% of
its width on the east edge to the direction predictor.

![Revision B after routing and the hold ECO (run F11)](runs/images/f11_revb_route_small.png)

Revision B after routing and the hold ECO (run F11, release 1.3), the routing view of the flow's
final report. The twelve SRAMs stand in three groups along the south edge, each group around a channel
of input and output registers, and the north band and east column hold the logic.

## Targets and results

Release 1.3 is commit 4667421, run F11 (`runs/f11_release.rst`): one `make signoff` of commit
e1b14fd from a clean checkout and an empty build folder, which lays out both revisions from the
RTL with the resolved branch's refresh and the request filter's mended clear. Revision B's hold
ECO and the steps after it ran again in the same build with the ECO's chain-end fix of commit
80745c4. Both revisions are **signed off**: `signoff run --release` on each level of that
build, in a checkout of commit 4667421, gave SIGNOFF PASS (29 passed each). Commit 4667421
differs from e1b14fd in that fix, in revision A's list of lock-up latches, the bench, the mutant
proofs, the trial comparison's reference hold, the documents and runs/signoff.csv. The table
gives run F11's sign-off figures; every sign-off item is in `runs/f11_signoff_reva.txt` and
`runs/f11_signoff_revb.txt`.

| target (the specification's) | limit | revision A, release 1.3 (run F11) | revision B, release 1.3 (run F11) |
|---|---|---|---|
| core clock, setup, SS, extracted | 1,072 ps | +22.3 ps (TT +161.2, FF +225.2), TNS 0 | +20.7 ps (TT +165.0, FF +226.8), TNS 0 |
| hold, every corner, 8 ps uncertainty | no violation | +25.5 ps at SS, +18.2 at TT, +10.0 at FF | +22.9 ps at SS, +17.7 at TT, +10.2 at FF |
| clock slew at the register clock pins, TT | 60 ps | 44.8 ps | 32.8 ps |
| port-register skew | within 53.6 ps of the mean | 25.4 ps at SS, 27.3 at FF | 14.9 ps at SS, 15.0 at FF |
| signal slew | 320 ps | 286.9 ps at SS | 290.0 ps at SS |
| request to first install, uncontended | at most 8 cycles | 7 (bench run `workload`) | 7 |
| 48-entry region, first to last install | at most 24 cycles | 24 (bench run `workload`) | 24 |
| size | about 50,000 cells | 51,865 synthesized, 58,633 placed and routed | the same netlist, 58,177 placed and routed |
| SLVT share | at most 25% of cells | 18.11% | 18.11% |
| utilization | 50% (A), about 55% (B) | 51.4% after placement by the plan's definition, 56.4% final | 55.6% after placement, 60.5% final |
| outline | about 1.6:1, long edge north | 201.582 x 126.360 um, 25,472 um2 | 191.484 x 126.360 um, 24,196 um2, pins at A's places, nothing in the strip |
| static IR drop per rail | 3% | VDD 1.46%, VSS 2.30% | VDD 1.47%, VSS 2.31% |
| DRC, LVS | clean | DRC 0, routing rules 0, LVS clean | the same |
| antennas | clean | `check_antennas` 0 after the route; the sign-off command has no ASAP7 antenna rules | the same |
| power, TT, bench run `workload` | | 70.77 mW, of which SRAMs 61.73 mW (estimate) | 70.43 mW, of which SRAMs 61.72 mW (estimate) |
| coverage (sign-off) | 90% of lines and branches | 100% lines, 99.6% branches | the same |
| mutants (sign-off) | 85% of 30, 70% of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 |
| timing models against flat timing at the trial top | within a few ps | every port group within 2.8 ps of flat timing, both modes at SS and FF | within 2.8 ps |

The locked `cells = 100000` is a ceiling at twice the specification's estimate of about 50,000
cells, since synthesis settings alone move the count by half, so the `size` check bounds the
synthesis. The specification's size is met by the project's own count, 51,865 cells
synthesized (run F11).

The RTL was frozen at commit 68be697. Every later RTL change has a reason from a report, a review
or a failing test, written in its commit and run record: the resolved branch's refresh (release
1.2) and the mended clear of the request-filter bit (release 1.3).

## Release 1.3

Release 1.3 lays out both revisions from the RTL, with the flow and settings of release 1.1 and a
hold ECO that ends a moved scan chain only on an ungated leaf, and carries two changes of
function:

- The resolved branch's refresh of release 1.2 is part of rtl/, tb/, model/ and tests/cases/. A
  resolved branch removes its branch from the installed-tag filter and clears its quarter's
  request-filter bit at its write, waits at the head of the queue for the reads of its set in
  flight and discards the staging banks that hold entries of its quarter, and `REFRESHES` at 0x038
  counts the writes that found their branch in the filter (the Pombal-BTB interface, section
  Victims and resolved branches). Release 1.2 carried the same change as an ECO on release 1.1's
  routed databases; those scripts are now under `eco/refresh/`, outside the build and CI, and run at
  commit 3794e55 (`eco/refresh/README.rst`).
- A cancel or a discard clears the quarter's bit in the request-filter entry that holds the
  region at the time of the clear (the specification, section Request filter and steering). Each
  read stage of the scheduler and each staging bank keeps the entry of its region, drops an entry
  that is allocated to another region and takes one that is allocated to its own region. The
  bench's review run holds both cases (`review_discard_after_entry_move`,
  `review_discard_at_allocation`), which fail on the RTL before the change.

The specification and the interface also state the APB side's own reset, the synchronizer behind
the ready outputs (`ready_reset_sync`) and the points that they left open, and the mutant proofs
follow the new RTL (`runs/own_checks.rst`).

### Release notes

Release 1.3 is commit 4667421. Its run, F11, is one `make signoff` (`NUM_CORES=14`) of commit
e1b14fd in a clean clone with no build folder, beside a read-only copy of the locked limits: it
rebuilt both levels to GDS, ran the hold ECO, the whole sign-off of both levels, the views, the
chip-level trial and the own checks, in 3 h 30 min 42 s; 18 of its 25 steps passed as printed.
Revision B's hold ECO ended scan chain 1 on a register behind a clock gate, so B's shift views
lost an arc and its views and trial steps failed. Commit 80745c4 keeps a moved chain end off
gated leaves; B's ECO and its later steps ran again in the same build and passed, and revision A's ECO, which moved no
chain end, stands. Revision A's whole run failed `structure` on a lock-up latch that its
configuration did not list, which commit 48fc6c5 adds. Then `signoff run
signoff/pombal_btb_revX.toml --release` ran on each level in a checkout of commit 4667421 whose
`build/` is the run's (`runs/release_1.3_reva.txt`, `runs/release_1.3_revb.txt`):

| level | whole run in the release build | `--release` |
|---|---|---|
| `pombal_btb_reva` | SIGNOFF FAIL, 27 passed; failed: structure (the latch list, since corrected) | SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults |
| `pombal_btb_revb` | SIGNOFF PASS, 28 passed (after the ECO's second run) | SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults |

Against release 1.2 (run E7, the ECO'd levels), from sign-off:

| figure | A, release 1.2 | A, release 1.3 | B, release 1.2 | B, release 1.3 |
|---|---|---|---|---|
| setup, func, SS | +9.4 ps | +22.3 ps | +15.6 ps | +20.7 ps |
| hold, SS / TT / FF | +18.4 / +16.8 / +8.7 ps | +25.5 / +18.2 / +10.0 ps | +15.7 / +17.5 / +4.2 ps | +22.9 / +17.7 / +10.2 ps |
| clock slew at the register pins, TT | 45.1 ps | 44.8 ps | 41.3 ps | 32.8 ps |
| signal slew, SS | 297.2 ps | 286.9 ps | 367.9 ps, 24 pins over | 290.0 ps |
| cells placed and routed | 58,317 | 58,633 | 58,609 | 58,177 |
| open items | none | none | signal slew, 5 routing markers | none |

## Release 1.2

Release 1.2 is commit 73956d4, run E7 (`runs/e7_release.rst`). It carried the resolved branch's
refresh into release 1.1's routed databases of both revisions as a functional ECO (`make
eco-refresh` at commit 3794e55, whose files are now under `eco/refresh/`), signed off by
configurations that bounded the change with a `[frozen]` table and goals (at most 600 cells
added, 60 removed, 1,200 nets rerouted, no start cell moved). Revision A's ECO configuration gave
SIGNOFF PASS (29 passed, and 30 with `--release`): 494 cells added, 4 removed, 856 nets rerouted,
setup +9.4 ps and hold +8.7 ps at FF. Revision B's left signal slew at SS on 24 pins (worst
367.9 ps) and 5 routing markers open, so release 1.2 did not sign off revision B. Runs E1 to E6
developed the ECO (`runs/e1_refresh_eco.rst`, `runs/e3_refresh_eco.rst`,
`runs/e6_refresh_eco.rst`). Release 1.3 lays the same function out from the RTL, with the mended
clear, and replaces release 1.2 on both levels.

## Release 1.1

Release 1.1 is commit 15ec8d1, with the layouts of release 1.0. Its run is F10
(`runs/f10_release.rst`). A clean clone of commit 22d7c7c, whose RTL, constraints, flow and limits
are those of 15ec8d1, built both levels with `make signoff` (NUM_CORES=14) through the ECO in
2 h 18 min and was stopped there, because the scripts of the timing models had changed since.
Commit 15ec8d1 was then checked out clean in the same clone, and its `make signoff` found every
flow stage up to date and ran the whole sign-off of each level, the views, the chip-level trial
and every own check. `signoff run signoff/pombal_btb_revX.toml --release -j 4` then ran on each
level of that build.

| level | `make signoff` sign-off | `--release` |
|---|---|---|
| `pombal_btb_reva` | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults |
| `pombal_btb_revb` | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults |

Every own check of the run passed on both levels: the views and their bad-input tests, the
chip-level trial with its bad-input tests and its timing against flat timing, the scan shift
through all eight chains, the four-state reset simulations of both netlists and of the RTL, the
clock report and `make check-layout` with revision B's boundary check. The one waiver is the GDS
check's, of the SRAM's missing layout. The status lines of both release runs are in
`runs/release_1.1_reva.txt` and `runs/release_1.1_revb.txt`.

The final netlist, DEF, parasitics and GDS of both levels are those of run F9 (release 1.0),
leaving out the dates of writing (`make compare-builds`, `runs/d1_rebuild.rst`), so the sign-off
figures of run F9 (`runs/f9_release.rst`) hold for both releases.

Changes since release 1.0:

- The abstract is cut back from every pin shape by the largest spacing of the pin's layer and
  opened to the block edge along it, and each M9 supply strap is cleared over the block's height.
  Release 1.0's abstract fails the new pin-access rule of `scripts/abstract_lef.py` on all 521
  pins.
- The views' notes no longer state that every macro of the GDS holds its layout; the SRAMs have
  none, which the GDS check waives by name.
- The timing models are a late and an early model for each mode and corner, which carry the
  block's on-chip variation derates, both clock-to-output edges and the dependence on the clock
  and data pins' transitions (`doc/integration.rst`, timing models). Release 1.0's models,
  written by write_timing_model alone, read input setup 20 to 45 ps and output hold up to 147 ps
  optimistic at the trial top (run T1).
- `make integration-trial`, `make trial-tests` and `make trial-timing` route the abstract in a
  chip-level trial top and time the models against flat timing there, and `make signoff` runs
  them on both levels.
- The ECO's route removes the changed nets' wires in name order.

The chip-level trial of run F10 (`runs/f10_release.rst`), on 4 threads for each revision:

| figure | revision A | revision B |
|---|---|---|
| signal nets of the top routed, block pins joined | 1,441, all 519 pins | 1,387, all 519 pins |
| bus nets across the block inside the M7 stripes | 922 (28 a stripe) | 868 |
| detailed-route violations | 0 | 0 |
| wire | 163,994 um | 155,001 um |
| route time | 561 s | 527 s |
| new markers of the kit's deck on the merged GDS | 0 (8,430 against the block's 8,429) | 0 (8,214 against 8,213) |
| models against flat timing, worst of 68 figures | +2.9 ps (resets' setup, shift, SS) | +2.5 ps (the same) |
| hold between the block's registers, flat, func FF | +10.2 ps, as sign-off | +10.0 ps, as sign-off |

### Rebuilds

Two builds of one commit at the release's thread counts (`NUM_CORES=14`, each level's flow on 7
threads) write the same databases through detailed placement, bit for bit (runs D1, F9, F10). The
timing repair of the clock-tree stage, in OpenROAD's resizer, numbers the cells that it adds in an
order that can differ between runs, with the same cells, places and connections. The detailed
router's result follows that numbering: when the numbers agree, as in runs F9 and F10, the final
netlist, DEF, parasitics and GDS are the same; when they do not, as in run D1, the router
parts in its first pass (15,332 violations against 15,330 in revision A) and the routed layout
differs in detail. `make compare-builds REV=a OTHER_BUILD=DIR/build/flow/reva` compares a
rebuild's final views with another build's.

## Release 1.0

Release 1.0 is commit 956d24d, run F9 (`runs/f9_release.rst`): `make signoff` of a clean clone
(2 h 52 min 40 s, 17 of 17 steps passed) and `signoff run --release -j 4` on each level, every
verdict SIGNOFF PASS (28 passed in the whole runs, 29 with `--release`). The status lines of both
release runs are in `runs/release_1.0_reva.txt` and `runs/release_1.0_revb.txt`. The views'
notes file of release 1.0 states that every macro cell of the GDS holds its layout, which is
wrong for the SRAMs.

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

rebuilds both levels from the checkout to GDS, with the hold ECO on the routed database, runs
the whole `signoff run` of both levels, writes the views, routes the chip-level trial on them, and
runs the project's own checks on the final databases and netlists. It runs outside CI. Both
levels run side by side on half the cores each. In run F11 (release 1.3), on 14 threads: synthesis 2 min; floorplan
to detailed route 2 h 10 min (A) and 1 h 58 min (B) on 7 threads each; the hold ECO 12 min (A) and
14 min (B); then the whole sign-off run of each level (29 min and 25 min), the views (14 and
12 min), the chip-level trial (38 min) and its tests, about 1 h 10 min after each level's ECO;
3 h 31 min in all. The two detailed routes peaked at 24.7 and 22.9 GB; with a CI run beside them
the machine's memory in use read 45.7 GB of 47 GB and 1.4 GB of the 16 GB swap file was in use.
`make help` lists the targets for single stages and checks, each for `REV=a` or `REV=b`.

The ECO (`make eco`) times the routed database with its extracted parasitics and the port budgets
taken again from them. It swaps cells to slower Vt flavours for hold and faster ones for setup,
which changes no wire. It then moves port buffers to their pins, splits signal nets over 290 ps of
slew at SS with a buffer halfway to their loads, moves register clock pins over 58 ps of slew at
SS to a near leaf of the same clock gate (or, where no leaf is near, splits their leaf by a copy of
its buffer placed at their centre), and ends a scan chain whose
last register is over 35 ps from the mean clock arrival on one of its own registers near the
mean whose clock leaf has no clock gate, with a buffer halfway along the port path where the new end lies over 20 um from it. Delay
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
| hand-off views: the abstract's reserved M7 stripes left open and no obstruction within its layer's spacing of a pin or of the pin's way to the edge, each write_timing_model model against the block's own timing within 3 ps, the late and early models against flat timing behind the block's ports, the GDS's macros as placed (the SRAM's missing layout waived by name) | `make views REV=a`; their bad inputs `make views-tests REV=a` |
| chip-level trial: the abstract routed in a generated top with zero violations, every pin joined, nothing inside the outline but the buses in the stripes and the supply, no new marker of the kit's deck on the merged GDS | `make integration-trial REV=a`; bad inputs `make trial-tests REV=a` |
| the trial top timed with the late and early models against flat timing, every port group's worst setup and hold within 3 ps, in both modes at SS and FF | `make trial-timing REV=a` |
| the ECO's delay-cell route: every untouched net's wires unchanged, the touched nets carrying their own route | `make check-eco-wires REV=a` (in `make eco`); bad inputs `make check-eco-wires-negative` |

Each level is flat, one netlist in each outline. Flat timing across the hierarchy that a chip
builds on the block is the trial's: `make trial-timing` times the block's netlist and parasitics
inside the routed trial top against the models.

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
| eco/ | the ECO `refresh` of release 1.2, outside the build and CI; it runs at commit 3794e55 |
| runs/ | the runs table, run records and their pictures |

## Open

Release 1.3 (run F11) signs off both levels. Open:

- Run F11 is not one clean `make signoff`: revision B's hold ECO and the steps after it ran
  again in the same build after the chain-end fix (commit 80745c4), and revision A's list of
  lock-up latches was corrected after its whole run (commit 48fc6c5); the `--release` runs read
  that build. A `make signoff` of the release commit from an empty build folder was not run, and
  by Rebuilds it may part from run F11's layout in detail. Revision A's ECO was not run again
  after the fix; its log shows no chain end moved, which the fix cannot change.
- Revision A's hold ECO leaves chains 3 to 6 ending 40 to 44 ps after the mean clock arrival at SS,
  over the ECO's aim of 35 ps, since none of those chains has a register near the mean; the scan
  ports pass sign-off's port-register skew in shift. Revision A's SRAM clock pins spread 66.2 ps at
  SS, 8.5 ps more than in run F9, which no limit binds.
- The mutant proofs take the new RTL's added module inputs as free inputs, and the last step from
  each module's outputs to the ports is taken by reading the RTL; the proof of the staging bank's
  clock-gate mutant was removed, since the check no longer draws it (`runs/own_checks.rst`).
- The integration notes keep some figures of runs T1 and F9 that run F11 does not give (the
  trial's port transitions, the bus nets that went round the block, the ready outputs' reset
  arcs measured with the clear-to-output arcs enabled).

- A discard clears the quarter's bit one cycle after the staging write even where a read of the
  same quarter was granted in the staging write's cycle, as the specification states; that read is
  then in flight with its bit clear, and a request for the quarter before its staging write reads
  the set once more, whose hits are dropped as duplicates. This costs a set read and changes no
  install.
- The bench's case of a discard one cycle after the region's allocation
  (`review_discard_at_allocation`) meets that timing only with its requests at the planned edges,
  and the bench checks it at the ports alone; a change of one cycle in the scheduler's latency
  would let the case pass on both forms of the RTL.
- The reference model applies each operation to a quiet block, so it has no cancels or discards,
  and its clear follows the region by construction; the bench's directed cases alone check the
  clear of a cancel or discard.
- The bench's prediction of a discard takes effect one cycle before the RTL's; the directed case
  for a resolved branch new at the head sets its prediction for a pick in the discard cycle itself.
- The bench's prediction of write-back grants follows the demand reads that it predicts, not the
  target-quarter reads, and its directed tests keep resolved branches out of quarters that
  steering reads meanwhile; a counter wrap is checked by the reference model only; the hold for a
  read of another region of the same set, a cancelled read's hold and a discard skipped for a read
  in flight into the bank are not exercised.
- `scripts/trial_timing.py` and `scripts/views_readme.py` print figures of a run as constants
  beside their own: the block's sign-off hold at FF (now run F11's, +10.0 and +10.2 ps; run F11's
  trial comparisons still quote release 1.1's, +10.2 and +10.0) and the ports' nominal
  transitions in the views' notes (23.6 ps at `clk` and 12.9 ps at `res_entry[9]`, where run F11
  gives 23.7 and 12.4 ps in A and 24.0 and 13.4 ps in B). No check reads them.

These are the limits of what was run and the weaknesses known of the releases:

- The kit ships `fakeram_256x64` without layout and with one typical Liberty view. The SRAMs are
  empty cells in the GDS (the view's GDS check waives their layout by name), LVS and DRC take them
  as their LEF pins, and every figure on an SRAM path, and the SRAMs' share of power and static
  drop, is an estimate. The memory's own views must replace the model at the chip level.
- Static drop is computed from assumed bump sites on M9 (`doc/integration.rst`, power feed); the
  chip's bump map must confirm them.
- The chip-level trial is the project's own top, not a chip: its ports stand on the die edge
  20.16 um from the block, its buses fill the stripes at 28 nets, and its grid is M8 and M9
  straps in the margins. A chip that routes buses over the block with OpenROAD must use CUGR,
  because the default global router merges a block's obstructions on each layer into one
  rectangle and closes the stripes, and CUGR gives a stripe about 28 tracks of the 30 that the
  detailed router fits (run T1).
- The trial's DRC runs the kit's deck on the layers that its 101 rules on M4 to M9 and V4 to V8
  read, on the block's GDS and on the merged GDS, and takes the other 157 rules as unchanged
  because the top draws on no layer that they read; the whole deck was not run on the merged GDS.
  A marker of the merged GDS in a cell and at a shape where the block's run has it counts as the
  block's own (one `V5.M6.AUX.2` in the via cell `VIA_VIA56` in each revision).
- The timing models equal flat timing at the ports' nominal drive (BUFx2) and follow each pin's
  transition along two points a port class; the term in which the clock and data transitions act
  together is left out (below 0.01 ps at the far corner on the stand-in top, run T1). Output arcs
  do not follow an input's transition: a slow `rst_n` edge slows the func clock-to-output of the
  ready outputs in flat timing by up to 3.1 ps at SS and the shift arc from `rst_n` to
  `req_ready` by up to 13.4 ps, which the models do not show. The func models have no arc from
  `rst_n` to the ready outputs, since OpenSTA leaves out the synchronizer's clear-to-output arc by
  default, in the block's own timing too; enabled, `res_ready` falls 448.5 ps after `rst_n` at SS
  in revision A, within its 482 ps (run F9's database). The reset arcs hold only under the block's
  own `set_max_delay -ignore_clock_latency` form.
- In shift, `scan_en` holds every clock gate open, and OpenSTA then passes only the falling clock
  edge through the kit's ICG, whose rising arc is the one without a condition. The flat run at the
  trial top moves that case analysis off the gates' SE pins for timing only, so it times hold
  between every register, +10.2 ps (A) and +10.0 ps (B) at FF and +21.6 and +15.0 ps at SS, as
  sign-off (run R1); the gates' late falling edge then takes the largest delay of their arcs, up
  to 0.5 ps over the open arc's at SS. The trial's arrival step, and with it the shift insertion
  delay at the top, still counts only the 2,156 (A) and 2,154 (B) registers that OpenSTA clocks
  with the gates held open, and write_timing_model writes the shift models under the same case
  analysis; no port group figure of the trial changed.
- A rebuild can part from the release at the clock-tree stage's timing repair, whose cell
  numbering the project does not set; it then gives a routed layout that differs in detail (run
  D1). `make compare-builds` shows whether a rebuild repeats the release.
- The two detailed routes of `make signoff` side by side held 46 GB in run F9 and peaked at 24.2
  and 22.9 GB in run F10, close to the machine's 48 GB; a swap file was kept in reserve.
- The ECO's router missed one M3 corner-spacing violation beside a moved port buffer in both ECO
  runs of revision A on run F5's database (`runs/f5_eco_edits.rst`); the final databases of runs F8
  and F9 pass `routing` with no violation. The ECO reads only its own router's violation report of
  the windows that it routes, so such a miss is caught by sign-off's `routing` check alone.
- `rtl`: the check pairs registers by name and did not pair the survivor of a merge
  (`stage_current[0]` into `stage_lookup[0]`), although its help states that merged registers are
  handled. The RTL now has no such pair; 29 of 28,046 compare points rest on random cycles in run
  F9.
- Mutant survivors (run F4's RTL, the same in run F9): one of the 30 (region steering's context flag after reset,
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
  capture in reset on the netlist would show it. On the RTL of commit e1b14fd the check leaves 4,
  96, 97 and 102 (the former 103), draws no staging clock-gate mutant and proves 90 and 93
  equivalent; the staging proof was removed, since its mutant no longer applies, and
  `make mutant-proofs` passes the other four proofs on that RTL. The bench does not wrap a counter
  (about 4.3e9 events), and its victim walk stores only ones in the filter address.
- The APB bridge keeps 43 request-data flip-flops without a reset, held by the handshake.
- ASAP7 in this flow has no metal density fill; "fill" is the filler cells.
