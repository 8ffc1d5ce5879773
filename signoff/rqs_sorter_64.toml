include = ["signoff/rqs_sorter_64.limits.toml", "signoff/rqs_sorter_common.toml"]
design = "designs/rqs_sorter_64.json"

[vars]
top_build = "rqs_sorter_64"
bank_build = "rqs_bank_64"
bank_libs = "rqs_bank_64/signoff_views"

[[mode]]
name = "func"
sdc = ["constraints/rqs_sorter.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rqs_sorter.sdc"]

[files]
synth = "build/rqs_sorter_64/synth/rqs_sorter.v"
def = "build/rqs_sorter_64/final.def"
gds = "build/rqs_sorter_64/final.gds"

# The partitions' ray store. Its power is taken as the 128x64 macro's 2.5 mW, an upper bound.
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# SUPPLY BUMPS
# As for the 128-bucket top, over the shorter die. The lines below are written by flow/rqs_sorter/bumps.tcl from
# the final layout; make top-bumps fails when they differ from it.
[power]
