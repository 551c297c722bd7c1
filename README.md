# Pombal-BTB

Pombal-BTB is the second-level branch target buffer, with bulk region preload, of one core of a
16-core server processor. When the first-level BTB misses or enters a new 4 KB code region, the
block reads the region's branches out of a 3,072-entry table (twelve 256x64 SRAMs, 12 ways of 256
sets) and installs them into the first level, two per cycle. First-level victims and resolved
branches are written back into the table. It is implemented in ASAP7 at 933 MHz (1,072 ps at SS,
0.63 V, 100 C, 5% OCV) in two outlines: revision A and the narrower revision B, which gives 5% of
its width on the east edge to the direction predictor.

![Revision B after routing and the ECO (run F9)](runs/images/f9_revb_route_small.png)

Revision B after routing and the ECO (run F9, release 1.0, whose layout release 1.1 keeps), the routing view of the flow's final
report. The twelve SRAMs stand in three groups along the south edge, each group around a channel
of input and output registers, and the north band and east column hold the logic.

## Targets and results

Release 1.2 is commit 73956d4, run E7 (`runs/e7_release.rst`): one `make signoff` of commit
b6f8b0a from a clean checkout and an empty build folder, with the ECO `refresh` carried into both
revisions. Revision A is **signed off**: `pombal_btb_reva_refresh` gave SIGNOFF PASS in the run
(29 passed) and with `--release` (30 passed). Revision B is **not signed off** in release 1.2: its
ECO configuration leaves two items open, signal slew at SS on 24 pins (worst 367.9 ps against
320) and 5 routing markers, both in signoff/pending with their cause (Open, below); every other
check of it passed. Release 1.1 (run F10, below) is the last release that signs off both levels.
Commit 73956d4 differs from b6f8b0a only in signoff/pending and runs/signoff.csv, which take run
E7's results. The table gives run E7's sign-off figures of the ECO'd levels; every sign-off item is
in `runs/e7_signoff_reva.txt` and `runs/e7_signoff_revb.txt`.

| target (the specification's) | limit | revision A, release 1.2 (run E7) | revision B, release 1.2 (run E7) |
|---|---|---|---|
| core clock, setup, SS, extracted | 1,072 ps | +9.4 ps (TT +158.4, FF +211.5), TNS 0 | +15.6 ps (TT +176.1, FF +232.9), TNS 0 |
| hold, every corner, 8 ps uncertainty | no violation | +18.4 ps at SS, +16.8 at TT, +8.7 at FF | +15.7 ps at SS, +17.5 at TT, +4.2 at FF |
| clock slew at the register clock pins, TT | 60 ps | 45.1 ps | 41.3 ps |
| port-register skew | within 53.6 ps of the mean | 35.5 ps at SS, 39.6 at FF | 20.8 ps at SS, 16.1 at FF |
| signal slew | 320 ps | 297.2 ps at SS | **367.9 ps at SS, 24 pins over 320 ps (open, signoff/pending)** |
| request to first install, uncontended | at most 8 cycles | 7 (bench run `workload`) | 7 |
| 48-entry region, first to last install | at most 24 cycles | 24 (bench run `workload`) | 24 |
| size | about 50,000 cells | 51,357 synthesized (the patched copy), 58,317 placed and routed | the same netlist, 58,609 placed and routed |
| SLVT share | at most 25% of cells | 16.20% | 15.67% |
| utilization | 50% (A), about 55% (B) | 56.1% final by the plan's definition (after placement not measured in run E7) | 60.7% final (the same) |
| outline | about 1.6:1, long edge north | 201.582 x 126.360 um, 25,472 um2 | 191.484 x 126.360 um, 24,196 um2, pins at A's places, nothing in the strip |
| static IR drop per rail | 3% | VDD 1.55%, VSS 2.30% | VDD 1.51%, VSS 2.31% |
| DRC, LVS | clean | DRC 0, routing rules 0, LVS clean | DRC 0, LVS clean; **routing rules: 5 markers (open, signoff/pending)** |
| antennas | clean | `check_antennas` 0 after the ECO's route; the sign-off command has no ASAP7 antenna rules | the same |
| power, TT, bench run `workload` | | 70.65 mW, of which SRAMs 61.73 mW (estimate) | 70.49 mW, of which SRAMs 61.72 mW (estimate) |
| coverage (sign-off) | 90% of lines and branches | 100% lines, 99.6% branches | the same |
| mutants (sign-off) | 85% of 30, 70% of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 |
| timing models against flat timing at the trial top | within a few ps | every port group within 2.9 ps of flat timing, both modes at SS and FF | within 2.5 ps |

The locked `cells = 100000` is a ceiling at twice the specification's estimate of about 50,000
cells, since synthesis settings alone move the count by half, so the `size` check bounds the
synthesis. The specification's size is met by the project's own count, 50,737 cells synthesized
at filter depth 52 (run F9), and 51,357 for the patched copy of release 1.2 (run E7).

The RTL is frozen as of commit 68be697. After the freeze every RTL change needs a reason from a
report, a review or a failing test, written in its commit and run record.

## Release 1.2: the ECO `refresh`

Release 1.2 changes the block late, as an ECO on the frozen, routed design of both revisions. A
resolved branch now refreshes the first level's copy of its branch: at its write it removes the
branch from the installed-tag filter and clears its quarter's request-filter bit, as a victim does,
so the next request for the quarter installs the new word; a resolved branch at the head of the
queue waits for the reads of its set in flight and discards the staging banks that hold entries of
its quarter, so that no older word of the branch follows the write (the wait reads that compare as
registered at the previous edge, and one cycle longer after the bank or the head changed, so that
the scheduler's grant starts from flip-flops); and `REFRESHES` at 0x038 counts
the resolved writes that found their branch held in the filter (the Pombal-BTB interface, section
Victims and resolved branches; the specification, sections Request filter and steering and Staging
and picking). A review of the change, worked cycle by cycle before the patch, found two errors in
the first proposal (a wait that followed `l1_busy`, and one that any read held), which the change
as built fixes (`doc/design_review.rst`, findings E1 to E13).

rtl/, tb/, model/ and tests/cases/ stay as frozen at commit 68be697, and `make` still builds release
1.1's flow from them (a rebuild can part from release 1.1's layout, as run E7's did: Rebuilds). The change is one patch, `eco/refresh.patch`, which `make refresh-tree`
applies to a copy of the frozen tree under `build/refresh/tree` (RTL, bench, model and regenerated
cases); `build/refresh/design.json` names that copy. The patched bench adds the run `refresh`, whose
directed tests cover each case of the review, and fails on the frozen RTL with
`BENCH FAIL: 212 failed checks and 0 port checker violations, first: APB read of 038 completed with pslverr`
(its first behavioural miss: the stale-copy case, `installs differ from the expected 1, 1 missing`;
`runs/e3_refresh_eco.rst`, and the same lines with release 1.2's bench in run E7, `runs/e7_release.rst`).

`make eco-refresh REV=a|b` synthesizes the patched copy with the frozen settings (`make
refresh-synth`, one netlist for both revisions) and carries the change into the eco variant's final
database of the revision (`flow/refresh_eco.tcl`, variant `refresh`):

- the edits are written out gate by gate in `eco/refresh_edits.tcl`, every object found by the
  name of its RTL register or top-level net, and each finding checked (the one-hot ACCESS state by
  the value of `response_error`'s next-state cone, the staging bank's keep gate by the registers
  that it reaches, each read stage's register by its D input); the equivalence of the ECO'd netlist
  with the patched synthesis, in the sign-off command's `equiv` check, is what proves them. That
  check's `files.synth` is the patched synthesis with the modules of unchanged RTL files as the
  frozen synthesis maps them (`make refresh-equiv-netlist`, `scripts/refresh_synth_equiv.py`,
  tested on bad inputs by `make check-synth-equiv`): the ECO leaves those cells as they stand, and
  against the patched run's other mapping of `tag_compare` 10 registers stayed undecided (runs E1
  and E2); the `rtl` check compares the ECO'd netlist with the patched RTL itself;
- the new cells stand in free sites beside the cells that they connect to, every start cell
  locked; the new registers take the leaf of the module's register tree nearest to them and are
  strung into the nearest scan link between two rising-edge registers of the module, so no lock-up
  latch is needed;
- new loads on old nets take buffers of their own, so that the old paths keep their load; the new
  registers' scan enables take buffers of eight;
- each staging bank's keep gate, `(A1 | A2) & reset_n`, which clears the bank as a reset does, is
  replaced by a three-input gate beside it that also takes the bank's discard register, so that the
  discard adds no stage to the reset's path into the bank's clock-gate enable (run E5 read -9.0 ps
  there with an AND2 ahead of the gate); the two old gates are listed under the `[frozen]` table's
  `except` with the two request-filter cells;
- hold is checked on every endpoint that the edits reach and on the new registers' inputs, delay
  cells go where it misses, and only the touched nets are routed again, in windows, as the hold ECO
  routes its delay cells (`flow/refresh_route.py` on the windows of `flow/eco_route.py`), with every
  net whose wire lies on or beside a new cell's shape above M1 (the scan flip-flop's M2 pins and
  obstructions). Each attempt routes every touched net, with the held nets of the last attempt's
  markers, up to the router's 30th iteration (the hold ECO's route stops at the 10th); once an
  attempt is clean the router's own checker
  (`drt::check_drc`, `flow/route_check.py`) reads the whole block, and a marker on a touched net
  that does not lie on the edge of the checker's tiles (where a bare check gives false markers) is
  routed again alone, every other net keeping the wires of the attempt that routed it, up to four
  such checks. The ECO-wire check holds every other net's wires
  unchanged, and every touched net's wires equal to those of the last attempt that routed it.

`signoff/pombal_btb_reva_refresh.toml` and `signoff/pombal_btb_revb_refresh.toml` sign off the ECO'd
levels with the level's locked limits, the patched copy's RTL, bench and synthesis, a `[frozen]`
table against the eco variant's database (ports, pins, pin order, outline and placement kept, the
M8, V8 and M9 supply layers unchanged, the four start cells that the change takes out, two of the
request filter and the staging banks' two keep gates, listed with their reason) and goals of no start cell moved, at most 600 cells added, 60 removed
and 1,200 nets rerouted.

### Release notes

Release 1.2 is commit 73956d4. Its run, E7, is one `make signoff` (`NUM_CORES=14`) of commit b6f8b0a
in a clean clone with no build folder, beside a read-only copy of the locked limits, started at
the beginning of a session: 6 h 21 min 8 s, 30 of 31 steps passed, the one failure the sign-off step of revision B's ECO configuration (below). It rebuilt both levels to GDS, ran the hold ECO, carried
the ECO `refresh` into each level, and ran the whole sign-off of both ECO configurations, the
views, the chip-level trial and the own checks on the ECO'd design; no stage was reused. Then
`signoff run signoff/pombal_btb_revX_refresh.toml --release -j 4` ran on each level of that build,
revision A's in the run's checkout (b6f8b0a) and revision B's in a checkout of 73956d4 whose
`build/` is the run's (`runs/release_1.2_reva.txt`, `runs/release_1.2_revb.txt`):

| level | whole run in `make signoff` | `--release` |
|---|---|---|
| `pombal_btb_reva_refresh` | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels, faults |
| `pombal_btb_revb_refresh` | SIGNOFF FAIL, 24 passed, with run E2's pending rows (Open) | SIGNOFF FAIL, 28 passed; failed: routing, electrical (the two open items, which `--release` does not allow) |

The change is the ECO `refresh` above: the resolved branch's refresh of the first level's copy,
the wait and discard that keep an older word of it out, and the counter `REFRESHES` at 0x038, as
a patch on the frozen RTL carried into the routed databases. The ECO's figures, from sign-off:

| figure (sign-off, run E7) | A before | A after | B before | B after |
|---|---|---|---|---|
| cells added: edits, buffers, hold delay cells | | 494: 400, 90, 4 | | 506: 400, 96, 10 |
| cells removed, resized, moved | | 4, 0, 0 | | 4, 0, 0 |
| nets routed again | | 856 | | 903 |
| ECO stage, 7 threads | | 1 h 21 min (4,840 s), 3 route attempts | | 3 h 11 min (11,467 s), 6 route attempts |
| setup, func, SS | +17.7 ps | +9.4 ps | +19.8 ps | +15.6 ps |
| hold, SS / TT / FF | +21.7 / +18.6 / +10.5 ps | +18.4 / +16.8 / +8.7 ps | +15.3 / +18.5 / +10.1 ps | +15.7 / +17.5 / +4.2 ps |
| clock slew at the register pins, TT | 36.8 ps | 45.1 ps | 39.2 ps | 41.3 ps |
| signal slew, SS | 288.3 ps | 297.2 ps | 289.9 ps | 367.9 ps, 24 pins over 320 ps |

"Before" is the eco variant's final database of the same build, which the ECO starts from
(`signoff run signoff/pombal_btb_revX.toml --only parasitics,slack,electrical,corners,clocks,ir`);
this build's layouts differ from release 1.1's from the first pass of detailed route on (Rebuilds),
so its figures differ from release 1.1's by a few ps. A's worst setup path after the ECO runs from the core reset's
synchronizer to a staging bank's clock-gate enable (`banks[0].bank_gate/icg/ENA`).

Not run in release 1.2: the whole sign-off of the frozen configurations (`make signoff` without
`SIGNOFF_FROZEN=1`); the full DRC deck on the trial's merged GDS (as in release 1.1); a comparison
of run E7's frozen layouts with release 1.1's (`make compare-builds`), which differ from the first
pass of detailed route on (15,332 violations against 15,330 in revision A, 15,313 against 15,410
in revision B).

### Development runs

Runs E1 to E6 developed the ECO on the way to the release run (`runs/e1_refresh_eco.rst`,
`runs/e3_refresh_eco.rst`, `runs/e6_refresh_eco.rst`). E1 and E2, on release 1.1's databases,
added 442 and 450 cells and passed every goal of the `[frozen]` table, but setup at SS fell to
-195.4 ps (A) and -216.1 ps (B) through the first form of the resolved branch's wait, which the
registered wait of runs E3 to E5 removed. E5 left -9.0 ps on the reset's path into a staging bank's
clock-gate enable, which the three-input keep gate of run E6 removed, and 4 M3 end-of-line markers
that the window route did not see, which the router's check of the whole block now finds. In run E6
revision A's ECO configuration passed sign-off; revision B's route did not finish, since attempts
over the markers' nets alone, among fixed wires, ended with more markers than they began with, and
attempts over every touched net stopped at the router's 10th iteration with 70, 42 and 2 markers.
Run E7's route (every touched net again after markers, to the 30th iteration) comes from there.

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
figures in the table above hold for both releases.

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

rebuilds both levels from the checkout to GDS, with the hold ECO on the routed database, carries
the ECO `refresh` into each level (`make eco-refresh`), runs the whole `signoff run` of both ECO
configurations, writes the views of the ECO'd design, routes the chip-level trial on them, and runs
the project's own checks on the final databases and netlists; with `SIGNOFF_FROZEN=1` it also runs
the whole sign-off of the frozen configurations. It runs outside CI. Both levels run side by side
on half the cores each. In run E7 (release 1.2), on 14 threads: synthesis 2 min; floorplan to
detailed route 1 h 54 min (A) and 1 h 43 min (B) on 7 threads each; the hold ECO 17 min (A) and
11 min (B); the ECO `refresh` 1 h 21 min (A) and 3 h 11 min (B); then the whole sign-off run of
each ECO configuration, the views, the chip-level trial and the own checks, about 1 h after each level's ECO stage;
6 h 21 min in all. The machine's memory in use read 44 GB of 47 GB twice during the two detailed
routes of run E7, with a 16 GB swap file in reserve, which was not used at either reading. `make help` lists the targets for single stages and
checks, each for `REV=a` or `REV=b`.

The ECO (`make eco`) times the routed database with its extracted parasitics and the port budgets
taken again from them. It swaps cells to slower Vt flavours for hold and faster ones for setup,
which changes no wire. It then moves port buffers to their pins, splits signal nets over 290 ps of
slew at SS with a buffer halfway to their loads, moves register clock pins over 58 ps of slew at
SS to a near leaf of the same clock gate (or, where no leaf is near, splits their leaf by a copy of
its buffer placed at their centre), and ends a scan chain whose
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
| hand-off views: the abstract's reserved M7 stripes left open and no obstruction within its layer's spacing of a pin or of the pin's way to the edge, each write_timing_model model against the block's own timing within 3 ps, the late and early models against flat timing behind the block's ports, the GDS's macros as placed (the SRAM's missing layout waived by name) | `make views REV=a`; their bad inputs `make views-tests REV=a` |
| chip-level trial: the abstract routed in a generated top with zero violations, every pin joined, nothing inside the outline but the buses in the stripes and the supply, no new marker of the kit's deck on the merged GDS | `make integration-trial REV=a`; bad inputs `make trial-tests REV=a` |
| the trial top timed with the late and early models against flat timing, every port group's worst setup and hold within 3 ps, in both modes at SS and FF | `make trial-timing REV=a` |
| the ECO's delay-cell route: every untouched net's wires unchanged, the touched nets carrying their own route | `make check-eco-wires REV=a` (in `make eco`); bad inputs `make check-eco-wires-negative` |
| the ECO `refresh`'s route: the same check, with the nets that it took out with their cells listed and absent after it, and each touched net's wires those of the last route attempt that routed it | in `make eco-refresh`; bad lists, and a list of attempts with one net left out, `make check-eco-wires-removed REV=a` |
| the ECO configurations' equivalence netlist (`scripts/refresh_synth_equiv.py`): a module of an unchanged RTL file taken from the frozen synthesis, a changed one kept; unchanged ports, a module missing from the frozen netlist and one that no RTL file defines each stop it | `make check-synth-equiv` (in CI) |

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
| runs/ | the runs table, run records and their pictures |

## Open

Release 1.2 (run E7) signs off revision A's ECO'd level. Open:

- Revision B's ECO configuration, two items in signoff/pending (run E7):
  - signal slew at SS over 320 ps on 24 pins, worst 367.9 ps, on the staging banks'
    `stored_region_quarter` QN nets, which the new quarter compare loads without a buffer of its
    own: the ECO buffers a single new load only where the old path's slack is low, and repairs no
    slew after its route. In revision A the same nets reach 297.2 ps.
  - 5 routing markers (M2 corner spacing, M4 end-of-line) at four touched nets of the staging
    buffer, each within 0.06 um of an edge of the tiles of the ECO's check of the whole block,
    which sets such markers aside as the checker's own false markers (about 800 a check), and so
    sets these real ones aside too. A second check on tiles shifted by half a tile would tell a
    real marker, found in both, from a false one.
- The ECO route repeats an attempt whose nets, windows and held wires equal the last one's, since
  the router repeats itself on one input (run E7, revision B: attempt 3 repeated attempt 2, 35
  minutes); the windows widen only when the markers' nets repeat. The router's iterations run to
  the 30th while the count of markers stands (revision A's first attempt: 21 at the 7th and at the
  30th iteration).
- `make signoff`'s own sign-off step of revision B's ECO configuration in run E7 ran with run E2's
  rows still in signoff/pending, which the run replaced, so its verdict is SIGNOFF FAIL on those
  rows (`equiv`, `lvs` and `slack` failed only because nothing failed under them); the whole run
  with the release commit's pending list is SIGNOFF OPEN with the two items open and 28 checks passed.
- The whole sign-off of the frozen configurations was not part of run E7 (`SIGNOFF_FROZEN` unset);
  the ECO's start figures come from a sign-off run of the eco variant with `--only
  parasitics,slack,electrical,corners,clocks,ir`. Run E7's frozen layouts differ in detail from
  release 1.1's (Rebuilds).
- Setup WNS in the ECO session after the edits reads -1,640.8 ps (A) and -1,989.6 ps (B), while
  the 686 endpoints that the edits reach read +19.5 and +19.8 ps and sign-off of the final
  database meets setup; the cause is not found.
- `scripts/trial_timing.py` prints release 1.1's block hold (+10.2 and +10.0 ps) as the reference of
  the flat hold between the block's registers; on the ECO'd design of run E7 sign-off reads +8.7 ps
  (A), equal to the flat figure, and +4.2 ps (B). The line is information only; no check reads it.
- The bench's prediction of a discard takes effect one cycle before the RTL's; the directed case
  for a resolved branch new at the head sets its prediction for a pick in the discard cycle itself.
- `flow/refresh_eco.tcl` repeats the hold ECO's route and wire copy (`flow/hold_eco.tcl`, about 60
  lines), and `flow/refresh_route.py` repeats the start of `flow/eco_route.py`'s main (about 12
  lines), since the frozen flow's scripts stay unchanged so that make rebuilds release 1.1's
  flow as stated in Rebuilds.
- The patched bench's prediction of write-back grants follows the demand reads that it predicts,
  not the target-quarter reads, and its directed tests keep resolved branches out of quarters that
  steering reads meanwhile; a counter wrap is checked by the reference model only; the hold for a
  read of another region of the same set, a cancelled read's hold and a discard skipped for a read
  in flight into the bank are not exercised.

These are the limits of what was run and the weaknesses known of releases 1.1 and 1.2:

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
