include = ["signoff/pombal_btb_reva.limits.toml", "signoff/pombal_btb_common.toml"]
design = "design.json"

[vars]
results = "build/flow/reva/results/asap7/pombal_btb_reva/base"
final = "build/flow/reva/results/asap7/pombal_btb_reva/eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"


[[allow]]
what = "latch"
names = ["scan_lockup_1", "scan_lockup_2", "scan_lockup_3", "scan_lockup_4"]
reason = "lock-up latches of the scan chains, open on the low phase of clk, ahead of each chain's falling-edge flip-flops; with scan_en low no data passes through them; which chains need one follows from the placement, and the list names those of the final database"

