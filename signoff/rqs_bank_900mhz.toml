include = ["signoff/rqs_bank_900mhz.limits.toml", "signoff/rqs_bank_common.toml", "signoff/rqs_bank_128_buckets.toml"]
design = "designs/rqs_bank_900mhz.json"

[vars]
bank_build = "rqs_bank_900mhz"

[files]
synth = "build/rqs_bank_900mhz/synth/rqs_bank.v"
def = "build/rqs_bank_900mhz/final.def"
gds = "build/rqs_bank_900mhz/final.gds"

# The constraints are the 800 MHz design's, with the grade's period.
[[mode]]
name = "func"
sdc = ["constraints/rqs_bank.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/rqs_bank.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

# Port budgets: 60% of the period outside the partition at every port, one set for all four placements.
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"
