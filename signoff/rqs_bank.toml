include = ["signoff/rqs_bank.limits.toml", "signoff/rqs_bank_common.toml", "signoff/rqs_bank_128_buckets.toml"]
design = "designs/rqs_bank.json"

[vars]
bank_build = "rqs_bank"

[files]
synth = "build/rqs_bank/synth/rqs_bank.v"
def = "build/rqs_bank/final.def"
gds = "build/rqs_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rqs_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rqs_bank.sdc"]

# Port budgets: 60% of the period outside the partition at every port, one set for all four placements.
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

