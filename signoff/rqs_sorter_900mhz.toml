include = ["signoff/rqs_sorter_900mhz.limits.toml", "signoff/rqs_sorter_common.toml", "signoff/rqs_sorter_128_buckets.toml"]
design = "designs/rqs_sorter_900mhz.json"

# The top is timed by the partition's Liberty views on sign-off's extraction (bank_libs), written after the
# partition's whole run. Its layout read the views on the layout's own extraction.
[vars]
top_build = "rqs_sorter_900mhz"
bank_build = "rqs_bank_900mhz"
bank_libs = "rqs_bank_900mhz/signoff_views"

[files]
synth = "build/rqs_sorter_900mhz/synth/rqs_sorter.v"
def = "build/rqs_sorter_900mhz/final.def"
gds = "build/rqs_sorter_900mhz/final.gds"

# The constraints are the 800 MHz design's, with the grade's period.
[[mode]]
name = "func"
sdc = ["constraints/rqs_sorter.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/rqs_sorter.sdc"]
vars = { CORE_PERIOD_PS = "1111" }
