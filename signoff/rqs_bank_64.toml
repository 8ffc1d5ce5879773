include = ["signoff/rqs_bank_64.limits.toml", "signoff/rqs_bank_common.toml"]
design = "designs/rqs_bank_64.json"

[vars]
bank_build = "rqs_bank_64"

[files]
synth = "build/rqs_bank_64/synth/rqs_bank.v"
def = "build/rqs_bank_64/final.def"
gds = "build/rqs_bank_64/final.gds"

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

# The ray store's 64x64 macros. Their power is taken as the 128x64 macro's 2.5 mW, an upper bound, since the
# specification gives none for this size.
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]
lib = { typical = "build/$bank_build/macro_views/fakeregfile_64x64.lib" }

# Supply feed points. The top's M7 straps (pitch 10.8 um, VSS centred at 3.656 um and VDD 0.896 um east of it,
# in the top's frame) cross the partition's M6 straps. The points are those crossings for u_bank0, whose origin
# is at x = 20.304 um; the other copies see the same straps shifted along x. The 72.360 um width holds seven
# crossings a strap.
[power]
sources.VDD = [
  ["M6", 5.848, 0.897], ["M6", 16.648, 0.897], ["M6", 27.448, 0.897], ["M6", 38.248, 0.897], ["M6", 49.048, 0.897], ["M6", 59.848, 0.897], ["M6", 70.648, 0.897],
  ["M6", 5.848, 6.297], ["M6", 16.648, 6.297], ["M6", 27.448, 6.297], ["M6", 38.248, 6.297], ["M6", 49.048, 6.297], ["M6", 59.848, 6.297], ["M6", 70.648, 6.297],
  ["M6", 5.848, 11.697], ["M6", 16.648, 11.697], ["M6", 27.448, 11.697], ["M6", 38.248, 11.697], ["M6", 49.048, 11.697], ["M6", 59.848, 11.697], ["M6", 70.648, 11.697],
  ["M6", 5.848, 17.097], ["M6", 16.648, 17.097], ["M6", 27.448, 17.097], ["M6", 38.248, 17.097], ["M6", 49.048, 17.097], ["M6", 59.848, 17.097], ["M6", 70.648, 17.097],
  ["M6", 5.848, 22.497], ["M6", 16.648, 22.497], ["M6", 27.448, 22.497], ["M6", 38.248, 22.497], ["M6", 49.048, 22.497], ["M6", 59.848, 22.497], ["M6", 70.648, 22.497],
  ["M6", 5.848, 27.897], ["M6", 16.648, 27.897], ["M6", 27.448, 27.897], ["M6", 38.248, 27.897], ["M6", 49.048, 27.897], ["M6", 59.848, 27.897], ["M6", 70.648, 27.897],
  ["M6", 5.848, 33.297], ["M6", 16.648, 33.297], ["M6", 27.448, 33.297], ["M6", 38.248, 33.297], ["M6", 49.048, 33.297], ["M6", 59.848, 33.297], ["M6", 70.648, 33.297],
  ["M6", 5.848, 38.697], ["M6", 16.648, 38.697], ["M6", 27.448, 38.697], ["M6", 38.248, 38.697], ["M6", 49.048, 38.697], ["M6", 59.848, 38.697], ["M6", 70.648, 38.697],
  ["M6", 5.848, 44.097], ["M6", 16.648, 44.097], ["M6", 27.448, 44.097], ["M6", 38.248, 44.097], ["M6", 49.048, 44.097], ["M6", 59.848, 44.097], ["M6", 70.648, 44.097],
  ["M6", 5.848, 49.497], ["M6", 16.648, 49.497], ["M6", 27.448, 49.497], ["M6", 38.248, 49.497], ["M6", 49.048, 49.497], ["M6", 59.848, 49.497], ["M6", 70.648, 49.497],
  ["M6", 5.848, 54.897], ["M6", 16.648, 54.897], ["M6", 27.448, 54.897], ["M6", 38.248, 54.897], ["M6", 49.048, 54.897], ["M6", 59.848, 54.897], ["M6", 70.648, 54.897],
  ["M6", 5.848, 60.297], ["M6", 16.648, 60.297], ["M6", 27.448, 60.297], ["M6", 38.248, 60.297], ["M6", 49.048, 60.297], ["M6", 59.848, 60.297], ["M6", 70.648, 60.297],
  ["M6", 5.848, 65.697], ["M6", 16.648, 65.697], ["M6", 27.448, 65.697], ["M6", 38.248, 65.697], ["M6", 49.048, 65.697], ["M6", 59.848, 65.697], ["M6", 70.648, 65.697],
  ["M6", 5.848, 71.097], ["M6", 16.648, 71.097], ["M6", 27.448, 71.097], ["M6", 38.248, 71.097], ["M6", 49.048, 71.097], ["M6", 59.848, 71.097], ["M6", 70.648, 71.097],
  ["M6", 5.848, 76.497], ["M6", 16.648, 76.497], ["M6", 27.448, 76.497], ["M6", 38.248, 76.497], ["M6", 49.048, 76.497], ["M6", 59.848, 76.497], ["M6", 70.648, 76.497],
  ["M6", 5.848, 81.897], ["M6", 16.648, 81.897], ["M6", 27.448, 81.897], ["M6", 38.248, 81.897], ["M6", 49.048, 81.897], ["M6", 59.848, 81.897], ["M6", 70.648, 81.897],
  ["M6", 5.848, 87.297], ["M6", 16.648, 87.297], ["M6", 27.448, 87.297], ["M6", 38.248, 87.297], ["M6", 49.048, 87.297], ["M6", 59.848, 87.297], ["M6", 70.648, 87.297],
  ["M6", 5.848, 92.697], ["M6", 16.648, 92.697], ["M6", 27.448, 92.697], ["M6", 38.248, 92.697], ["M6", 49.048, 92.697], ["M6", 59.848, 92.697], ["M6", 70.648, 92.697],
  ["M6", 5.848, 98.097], ["M6", 16.648, 98.097], ["M6", 27.448, 98.097], ["M6", 38.248, 98.097], ["M6", 49.048, 98.097], ["M6", 59.848, 98.097], ["M6", 70.648, 98.097],
  ["M6", 5.848, 103.497], ["M6", 16.648, 103.497], ["M6", 27.448, 103.497], ["M6", 38.248, 103.497], ["M6", 49.048, 103.497], ["M6", 59.848, 103.497], ["M6", 70.648, 103.497],
]
sources.VSS = [
  ["M6", 4.952, 0.513], ["M6", 15.752, 0.513], ["M6", 26.552, 0.513], ["M6", 37.352, 0.513], ["M6", 48.152, 0.513], ["M6", 58.952, 0.513], ["M6", 69.752, 0.513],
  ["M6", 4.952, 5.913], ["M6", 15.752, 5.913], ["M6", 26.552, 5.913], ["M6", 37.352, 5.913], ["M6", 48.152, 5.913], ["M6", 58.952, 5.913], ["M6", 69.752, 5.913],
  ["M6", 4.952, 11.313], ["M6", 15.752, 11.313], ["M6", 26.552, 11.313], ["M6", 37.352, 11.313], ["M6", 48.152, 11.313], ["M6", 58.952, 11.313], ["M6", 69.752, 11.313],
  ["M6", 4.952, 16.713], ["M6", 15.752, 16.713], ["M6", 26.552, 16.713], ["M6", 37.352, 16.713], ["M6", 48.152, 16.713], ["M6", 58.952, 16.713], ["M6", 69.752, 16.713],
  ["M6", 4.952, 22.113], ["M6", 15.752, 22.113], ["M6", 26.552, 22.113], ["M6", 37.352, 22.113], ["M6", 48.152, 22.113], ["M6", 58.952, 22.113], ["M6", 69.752, 22.113],
  ["M6", 4.952, 27.513], ["M6", 15.752, 27.513], ["M6", 26.552, 27.513], ["M6", 37.352, 27.513], ["M6", 48.152, 27.513], ["M6", 58.952, 27.513], ["M6", 69.752, 27.513],
  ["M6", 4.952, 32.913], ["M6", 15.752, 32.913], ["M6", 26.552, 32.913], ["M6", 37.352, 32.913], ["M6", 48.152, 32.913], ["M6", 58.952, 32.913], ["M6", 69.752, 32.913],
  ["M6", 4.952, 38.313], ["M6", 15.752, 38.313], ["M6", 26.552, 38.313], ["M6", 37.352, 38.313], ["M6", 48.152, 38.313], ["M6", 58.952, 38.313], ["M6", 69.752, 38.313],
  ["M6", 4.952, 43.713], ["M6", 15.752, 43.713], ["M6", 26.552, 43.713], ["M6", 37.352, 43.713], ["M6", 48.152, 43.713], ["M6", 58.952, 43.713], ["M6", 69.752, 43.713],
  ["M6", 4.952, 49.113], ["M6", 15.752, 49.113], ["M6", 26.552, 49.113], ["M6", 37.352, 49.113], ["M6", 48.152, 49.113], ["M6", 58.952, 49.113], ["M6", 69.752, 49.113],
  ["M6", 4.952, 54.513], ["M6", 15.752, 54.513], ["M6", 26.552, 54.513], ["M6", 37.352, 54.513], ["M6", 48.152, 54.513], ["M6", 58.952, 54.513], ["M6", 69.752, 54.513],
  ["M6", 4.952, 59.913], ["M6", 15.752, 59.913], ["M6", 26.552, 59.913], ["M6", 37.352, 59.913], ["M6", 48.152, 59.913], ["M6", 58.952, 59.913], ["M6", 69.752, 59.913],
  ["M6", 4.952, 65.313], ["M6", 15.752, 65.313], ["M6", 26.552, 65.313], ["M6", 37.352, 65.313], ["M6", 48.152, 65.313], ["M6", 58.952, 65.313], ["M6", 69.752, 65.313],
  ["M6", 4.952, 70.713], ["M6", 15.752, 70.713], ["M6", 26.552, 70.713], ["M6", 37.352, 70.713], ["M6", 48.152, 70.713], ["M6", 58.952, 70.713], ["M6", 69.752, 70.713],
  ["M6", 4.952, 76.113], ["M6", 15.752, 76.113], ["M6", 26.552, 76.113], ["M6", 37.352, 76.113], ["M6", 48.152, 76.113], ["M6", 58.952, 76.113], ["M6", 69.752, 76.113],
  ["M6", 4.952, 81.513], ["M6", 15.752, 81.513], ["M6", 26.552, 81.513], ["M6", 37.352, 81.513], ["M6", 48.152, 81.513], ["M6", 58.952, 81.513], ["M6", 69.752, 81.513],
  ["M6", 4.952, 86.913], ["M6", 15.752, 86.913], ["M6", 26.552, 86.913], ["M6", 37.352, 86.913], ["M6", 48.152, 86.913], ["M6", 58.952, 86.913], ["M6", 69.752, 86.913],
  ["M6", 4.952, 92.313], ["M6", 15.752, 92.313], ["M6", 26.552, 92.313], ["M6", 37.352, 92.313], ["M6", 48.152, 92.313], ["M6", 58.952, 92.313], ["M6", 69.752, 92.313],
  ["M6", 4.952, 97.713], ["M6", 15.752, 97.713], ["M6", 26.552, 97.713], ["M6", 37.352, 97.713], ["M6", 48.152, 97.713], ["M6", 58.952, 97.713], ["M6", 69.752, 97.713],
  ["M6", 4.952, 103.113], ["M6", 15.752, 103.113], ["M6", 26.552, 103.113], ["M6", 37.352, 103.113], ["M6", 48.152, 103.113], ["M6", 58.952, 103.113], ["M6", 69.752, 103.113],
]
