include = ["signoff/rqs_sorter.limits.toml", "signoff/rqs_sorter_common.toml", "signoff/rqs_sorter_128_buckets.toml"]
design = "design.json"

# The top is timed by the partition's Liberty views on sign-off's extraction (bank_libs), written after the
# partition's whole run. Its layout read the views on the layout's own extraction.
[vars]
top_build = "rqs_sorter"
bank_build = "rqs_bank"
bank_libs = "rqs_bank/signoff_views"

[[mode]]
name = "func"
sdc = ["constraints/rqs_sorter.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rqs_sorter.sdc"]

[files]
synth = "build/rqs_sorter/synth/rqs_sorter.v"
def = "build/rqs_sorter/final.def"
gds = "build/rqs_sorter/final.gds"
