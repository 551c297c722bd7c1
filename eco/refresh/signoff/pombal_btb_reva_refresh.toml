# Revision A after the ECO `refresh` (eco/refresh.patch): the patched copy's RTL, bench and
# synthesis under build/refresh, and the database that make eco-refresh REV=a writes from the
# frozen level's final database. Every limit of the level holds, and the [frozen] table and the
# goals bound what the ECO may change.
include = ["signoff/pombal_btb_reva.limits.toml", "signoff/pombal_btb_common.toml"]
design = "build/refresh/design.json"

[vars]
start = "build/flow/reva/results/asap7/pombal_btb_reva/eco"
final = "build/flow/reva/results/asap7/pombal_btb_reva/refresh"

[files]
# the patched synthesis with the modules of unchanged RTL files as the frozen synthesis maps them
# (make refresh-equiv-netlist): the ECO leaves those modules' cells as they stand, and against the
# patched run's own mapping of them 10 of tag_compare's registers stayed undecided (runs E1, E2)
synth = "$final/1_2_yosys_equiv.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

[[allow]]
what = "latch"
names = ["scan_lockup_2", "scan_lockup_3", "scan_lockup_4"]
reason = "lock-up latches of the scan chains, open on the low phase of clk, ahead of each chain's falling-edge flip-flops; with scan_en low no data passes through them; which chains need one follows from the placement, and the list names those of the final database"

[frozen]
start = "$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["M8", "V8", "M9"]
except = ["request_filter/_3647_", "request_filter/_3646_", "staging_buffer/_18884_", "staging_buffer/_19908_"]
reason = "the request filter's gate for grant && (victim || !hit) and the inverter of the filter hit before it: with a write-back of either kind clearing its quarter's bit the gate's output is the grant itself, so the ECO joins its loads to the grant and takes both out; and the keep gates of the two staging banks, (A1 | A2) & reset_n, each replaced by a three-input gate beside it that also takes the bank's discard register, so that the discard adds no stage to the reset's path into the bank's clock-gate enable"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_removed"
max = 60

[[goal]]
figure = "nets_rerouted"
max = 1200
