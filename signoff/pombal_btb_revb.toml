include = ["signoff/pombal_btb_revb.limits.toml", "signoff/pombal_btb_common.toml"]
design = "design.json"

[vars]
results = "build/flow/revb/results/asap7/pombal_btb_revb/base"
final = "build/flow/revb/results/asap7/pombal_btb_revb/eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"


[[allow]]
what = "latch"
names = ["scan_lockup_2"]
reason = "lock-up latches of the scan chains, open on the low phase of clk, ahead of each chain's falling-edge flip-flops; with scan_en low no data passes through them; which chains need one follows from the placement, and the list names those of the final database"

