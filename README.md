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

The design is **not signed off**. Revision A's routed database of run F5, taken through the
ECO (`make eco`: 615 Vt swaps and 13 delay cells, whose 25 nets alone were routed again), ends
`SIGNOFF OPEN` with 25 checks passed. Setup passes at every corner (+1.5 ps at SS); hold misses by
8.9 ps at SS on input-port paths, and `clocks` and `electrical` stay open as before the ECO.
Record: `runs/f5_eco_route.rst`. Run F5, the first `make signoff` as one command, builds the
clock tree anew (a buffer at each clock port, register clusters of at most 25 um, leaf buffers
moved to their registers). It took revision A through routing and GDS, and the whole `signoff
run` of A's routed database, before the ECO, from the checkout with the frozen RTL, ends
`SIGNOFF OPEN` with 25 checks passed and `slack`, `clocks` and `electrical` open; they stand in
`signoff/pending` with their figures. `rtl`, open in run F4, passes. Revision B was not routed in
F5, and its figures are run F4's, which ended `SIGNOFF OPEN` with the same three checks and
`rtl` open. Records: `runs/f5_third_full_pass.rst` and `runs/f4_second_full_pass.rst`.

Run F6 took both levels through global route with less routing load (M2 demand halved), delay
cells for hold after the tree and the scan chains ordered by clock leaf, and started both detailed
routes. Revision B ended global route with setup at +20.1 ps and hold at +10.1 ps (estimates), and
revision A at -58.5 ps of setup, held there by the skew between its gated and ungated clock
subtrees. Neither level reached sign-off in F6, so the table below still gives runs F5 and F4.
Record: `runs/f6_fourth_full_pass.rst`. On F6's placed databases, the tree stage with clock-gate
clusters of 20 um and a balance of the gated subtrees by delay cells and gate drives took revision
A's repair at global route to +20.4 ps and left B's at +19.9 ps (`runs/f6_gate_balance.rst`).

The RTL is frozen as of commit 68be697. After the freeze every RTL change needs a reason from a
report, a review or a failing test, written in its commit and run record.

| target (the specification's) | limit | revision A (run F5 with its ECO) | revision B (run F4) |
|---|---|---|---|
| core clock, setup, SS, extracted | 1,072 ps | +1.5 ps (TT +168.6, FF +226.1) | -46.6 ps, 12 endpoints |
| hold, every corner, 8 ps uncertainty | no violation | -8.9 ps at SS (2 endpoints), -4.5 ps at TT (2), -7.4 ps at FF (41, -0.117 ns), all from input ports | -1.3 ps at FF, 2 endpoints |
| clock slew at the register clock pins, TT | 60 ps | 162 ps, 5 pins over | 151 ps, 106 pins over |
| port-register skew | within 53.6 ps of the mean | 104 ps at SS, 1 of 634 registers | passes |
| signal slew | 320 ps | 411 ps, 28 pins over at SS | 778 ps, 57 pins over |
| request to first install, uncontended | at most 8 cycles | 7 (bench run `workload`) | 7 |
| 48-entry region, first to last install | at most 24 cycles | 24 (bench run `workload`) | 24 |
| size | about 50,000 cells | 50,737 synthesized, 58,623 routed | 58,345 placed |
| SLVT share | at most 25% of cells | 16.2% | 16.2% |
| utilization | 50% (A), about 55% (B) | 50.4% after placement | 54.6% after placement |
| outline | about 1.6:1, long edge north | 201.582 x 126.360 um | 191.484 x 126.360 um, pins at A's places |
| static IR drop per rail | 3% | VSS 2.30%, VDD 1.46% | VSS 2.31%, VDD 1.47% |
| DRC, LVS | clean | DRC 0, LVS clean | DRC 0, LVS clean |
| antennas | clean | `check_antennas` 0; the sign-off command has no ASAP7 antenna rules | the same |
| power, TT, bench run `workload` | | 70.3 mW (estimate, SRAMs by their Liberty) | 71.4 mW, of which SRAMs 61.7 mW (estimate) |
| coverage (sign-off) | 90% of lines and branches | 100% lines, 99.6% branches | |
| mutants (sign-off) | 85% of 30, 70% of 20 | 29 of 30, 15 of 20 | |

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

rebuilds both levels from the checkout to GDS, with the ECO on the routed database (`make eco`:
Vt swaps, then delay cells for the hold misses left) and the views, runs the whole `signoff run`
of each level, and then the project's own checks on the final databases and netlists. It runs
outside CI. Both levels run side by side on half the cores each. In run F6, on 14 threads,
synthesis took 5 min, floorplan, placement and the tree stage about 30 min a level, global route 22 min
(B) and 55 min (A); the first pass of B's detailed route took 59 min, and a detailed route of
both levels side by side needs about 40 GB. `make help` lists the targets for single stages and
checks, each for `REV=a` or `REV=b`.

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

- Setup at SS passes in A after the ECO (+1.5 ps, run F5) and misses by 46.6 ps in B (run F4). Setup
  fell 61 ps from the estimate at global route to the extracted layout in F5, and 70 to 90 ps in
  F4. The worst paths run from the tag compare's hit fields to the staging buffer. With the layer
  capacitances scaled to the extraction, the estimate of F5's 300 worst endpoints came within
  3.5 ps of the extraction on average, but the worst path still read 47 ps better. In run F6,
  revision A's repair at global route ended at -58.5 ps: the registers behind its clock gates
  arrived from 62 ps before to 73 ps after the mean at the tree stage, and the worst path's launch
  and capture clocks stood 126 ps apart. Re-hanging the gates on other tree nets by arrival did
  not converge (`runs/f6_fourth_full_pass.rst`). The tree stage now balances the gated subtrees
  with delay cells and gate drives, which brought them within 16.6 ps before and 21.9 ps after
  the mean in A and the repair to +20.4 ps, at global route only (`runs/f6_gate_balance.rst`).
- Clock slew at TT: 162 ps on 5 pins in A (run F5), down from 312 ps on 75 pins in F4, and 151 ps
  on 106 pins in B (run F4), against 60 ps. The worst leaf of F5 also carries two SRAM clock
  buffers up to 30 um away, and 103 of its 136 um of wire are on M2 and M3.
- Port-register skew: one register of A (`read_data[53]` of `channels[2].ways[3]`) arrives 104 ps
  from the mean at SS in run F5, against 53.6 ps. At F5's global route, revision B's port
  registers reached 60.6 ps with placement parasitics.
- Signal slew at SS: 28 pins in A (run F5) and 57 in B (run F4) over 320 ps; the worst net in B is
  a 44.6 fF net from a `BUFx5` in channel 2 to 37 tag-compare loads, which repair at global route
  saw under the limit.
- Hold: A misses by 8.9 ps at SS and 7.4 ps at FF (41 endpoints) after the ECO (run F5), all on
  input-port paths, and B by 1.3 ps (run F4). The ECO routes only the nets that its delay cells
  touch (25 nets, 0 violations, every other net's wires unchanged) and took 15 min 38 s in all
  (`runs/f5_eco_route.rst`). It kept the tree stage's reference register for the port budgets,
  while sign-off picks it again from the extraction; the ECO now reads the constraints again after
  the SPEF, which has no sign-off yet. Scan shift and the reset simulation pass on the ECO's
  netlist.
- Detailed routing of revision A took 3 h 33 min on 14 threads in run F5 (26,207 violations after
  the first pass, 0 after the ninth). With global route's M2 demand halved in run F6, the first
  pass of revision B took 59 min on 7 threads with 15,982 violations, a quarter less processor time
  than F5's, still far from a whole route in 90 minutes.
- `rtl`: the check pairs registers by name and did not pair the survivor of a merge
  (`stage_current[0]` into `stage_lookup[0]`), although its help states that merged registers are
  handled. The RTL now has no such pair; 29 of 28,046 compare points rest on random cycles.
- Hold repair after the tree added 5,107 buffers in run F5, mostly on scan paths between
  neighbours on different leaves or clock gates. With the chains ordered by clock leaf and the HB
  delay cells freed, F6's tree-stage databases hold 4,496 `HB4xp67` in A and 4,712 in B at a
  margin of 20 ps; the resizer's count line had read 1,667 and 4,268, since it counts only part
  of a repair in several passes (`runs/f6_gate_balance.rst`).
- The timing models read the clock-to-output of `vic_ready` 13.9 ps and of `res_ready` 3.3 ps
  earlier than the block at SS (run F5), because their port buffers stood 31 and 8.6 um from the
  pins. The placement hook now moves port buffers to their pins; no run has used it yet. The shift
  models have no arcs between `clk` and `scan_in[6:0]` or `scan_out[6:0]`, since OpenSTA passes
  no clock edge through a clock gate whose test enable is held at 1.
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
- The boundary check (`make check-boundary`) passes on run F6's globally routed databases of both
  revisions (519 pins at revision A's rectangles, 60,906 cells and no shape in the strip), and has
  not yet run on a detailed-routed revision B, which carries the signal wires.
- The APB bridge keeps 43 request-data flip-flops without a reset, held by the handshake.
- ASAP7 in this flow has no metal density fill; "fill" is the filler cells.
