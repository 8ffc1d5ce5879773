include = "signoff/rqs_sorter_common.toml"
design = "design.json"

[files]
synth = "build/rqs_sorter/synth/rqs_sorter.v"
def = "build/rqs_sorter/final.def"
gds = "build/rqs_sorter/final.gds"
