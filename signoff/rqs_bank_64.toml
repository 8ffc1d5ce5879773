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

# Supply feed points, as for the 128-bucket partition: the top's M7 straps (pitch 10.8 um, VSS centred at 2.0 um
# and VDD 0.896 um east of it, in the top's frame) cross the partition's M6 straps. u_bank0's origin is at
# x = 20.304 um here too, and the 72.360 um width holds seven crossings a strap.
[power]
sources.VDD = [
  ["M6", 4.192, 0.897], ["M6", 14.992, 0.897], ["M6", 25.792, 0.897], ["M6", 36.592, 0.897], ["M6", 47.392, 0.897], ["M6", 58.192, 0.897], ["M6", 68.992, 0.897],
  ["M6", 4.192, 6.297], ["M6", 14.992, 6.297], ["M6", 25.792, 6.297], ["M6", 36.592, 6.297], ["M6", 47.392, 6.297], ["M6", 58.192, 6.297], ["M6", 68.992, 6.297],
  ["M6", 4.192, 11.697], ["M6", 14.992, 11.697], ["M6", 25.792, 11.697], ["M6", 36.592, 11.697], ["M6", 47.392, 11.697], ["M6", 58.192, 11.697], ["M6", 68.992, 11.697],
  ["M6", 4.192, 17.097], ["M6", 14.992, 17.097], ["M6", 25.792, 17.097], ["M6", 36.592, 17.097], ["M6", 47.392, 17.097], ["M6", 58.192, 17.097], ["M6", 68.992, 17.097],
  ["M6", 4.192, 22.497], ["M6", 14.992, 22.497], ["M6", 25.792, 22.497], ["M6", 36.592, 22.497], ["M6", 47.392, 22.497], ["M6", 58.192, 22.497], ["M6", 68.992, 22.497],
  ["M6", 4.192, 27.897], ["M6", 14.992, 27.897], ["M6", 25.792, 27.897], ["M6", 36.592, 27.897], ["M6", 47.392, 27.897], ["M6", 58.192, 27.897], ["M6", 68.992, 27.897],
  ["M6", 4.192, 33.297], ["M6", 14.992, 33.297], ["M6", 25.792, 33.297], ["M6", 36.592, 33.297], ["M6", 47.392, 33.297], ["M6", 58.192, 33.297], ["M6", 68.992, 33.297],
  ["M6", 4.192, 38.697], ["M6", 14.992, 38.697], ["M6", 25.792, 38.697], ["M6", 36.592, 38.697], ["M6", 47.392, 38.697], ["M6", 58.192, 38.697], ["M6", 68.992, 38.697],
  ["M6", 4.192, 44.097], ["M6", 14.992, 44.097], ["M6", 25.792, 44.097], ["M6", 36.592, 44.097], ["M6", 47.392, 44.097], ["M6", 58.192, 44.097], ["M6", 68.992, 44.097],
  ["M6", 4.192, 49.497], ["M6", 14.992, 49.497], ["M6", 25.792, 49.497], ["M6", 36.592, 49.497], ["M6", 47.392, 49.497], ["M6", 58.192, 49.497], ["M6", 68.992, 49.497],
  ["M6", 4.192, 54.897], ["M6", 14.992, 54.897], ["M6", 25.792, 54.897], ["M6", 36.592, 54.897], ["M6", 47.392, 54.897], ["M6", 58.192, 54.897], ["M6", 68.992, 54.897],
  ["M6", 4.192, 60.297], ["M6", 14.992, 60.297], ["M6", 25.792, 60.297], ["M6", 36.592, 60.297], ["M6", 47.392, 60.297], ["M6", 58.192, 60.297], ["M6", 68.992, 60.297],
  ["M6", 4.192, 65.697], ["M6", 14.992, 65.697], ["M6", 25.792, 65.697], ["M6", 36.592, 65.697], ["M6", 47.392, 65.697], ["M6", 58.192, 65.697], ["M6", 68.992, 65.697],
  ["M6", 4.192, 71.097], ["M6", 14.992, 71.097], ["M6", 25.792, 71.097], ["M6", 36.592, 71.097], ["M6", 47.392, 71.097], ["M6", 58.192, 71.097], ["M6", 68.992, 71.097],
  ["M6", 4.192, 76.497], ["M6", 14.992, 76.497], ["M6", 25.792, 76.497], ["M6", 36.592, 76.497], ["M6", 47.392, 76.497], ["M6", 58.192, 76.497], ["M6", 68.992, 76.497],
  ["M6", 4.192, 81.897], ["M6", 14.992, 81.897], ["M6", 25.792, 81.897], ["M6", 36.592, 81.897], ["M6", 47.392, 81.897], ["M6", 58.192, 81.897], ["M6", 68.992, 81.897],
  ["M6", 4.192, 87.297], ["M6", 14.992, 87.297], ["M6", 25.792, 87.297], ["M6", 36.592, 87.297], ["M6", 47.392, 87.297], ["M6", 58.192, 87.297], ["M6", 68.992, 87.297],
  ["M6", 4.192, 92.697], ["M6", 14.992, 92.697], ["M6", 25.792, 92.697], ["M6", 36.592, 92.697], ["M6", 47.392, 92.697], ["M6", 58.192, 92.697], ["M6", 68.992, 92.697],
  ["M6", 4.192, 98.097], ["M6", 14.992, 98.097], ["M6", 25.792, 98.097], ["M6", 36.592, 98.097], ["M6", 47.392, 98.097], ["M6", 58.192, 98.097], ["M6", 68.992, 98.097],
  ["M6", 4.192, 103.497], ["M6", 14.992, 103.497], ["M6", 25.792, 103.497], ["M6", 36.592, 103.497], ["M6", 47.392, 103.497], ["M6", 58.192, 103.497], ["M6", 68.992, 103.497],
]
sources.VSS = [
  ["M6", 3.296, 0.513], ["M6", 14.096, 0.513], ["M6", 24.896, 0.513], ["M6", 35.696, 0.513], ["M6", 46.496, 0.513], ["M6", 57.296, 0.513], ["M6", 68.096, 0.513],
  ["M6", 3.296, 5.913], ["M6", 14.096, 5.913], ["M6", 24.896, 5.913], ["M6", 35.696, 5.913], ["M6", 46.496, 5.913], ["M6", 57.296, 5.913], ["M6", 68.096, 5.913],
  ["M6", 3.296, 11.313], ["M6", 14.096, 11.313], ["M6", 24.896, 11.313], ["M6", 35.696, 11.313], ["M6", 46.496, 11.313], ["M6", 57.296, 11.313], ["M6", 68.096, 11.313],
  ["M6", 3.296, 16.713], ["M6", 14.096, 16.713], ["M6", 24.896, 16.713], ["M6", 35.696, 16.713], ["M6", 46.496, 16.713], ["M6", 57.296, 16.713], ["M6", 68.096, 16.713],
  ["M6", 3.296, 22.113], ["M6", 14.096, 22.113], ["M6", 24.896, 22.113], ["M6", 35.696, 22.113], ["M6", 46.496, 22.113], ["M6", 57.296, 22.113], ["M6", 68.096, 22.113],
  ["M6", 3.296, 27.513], ["M6", 14.096, 27.513], ["M6", 24.896, 27.513], ["M6", 35.696, 27.513], ["M6", 46.496, 27.513], ["M6", 57.296, 27.513], ["M6", 68.096, 27.513],
  ["M6", 3.296, 32.913], ["M6", 14.096, 32.913], ["M6", 24.896, 32.913], ["M6", 35.696, 32.913], ["M6", 46.496, 32.913], ["M6", 57.296, 32.913], ["M6", 68.096, 32.913],
  ["M6", 3.296, 38.313], ["M6", 14.096, 38.313], ["M6", 24.896, 38.313], ["M6", 35.696, 38.313], ["M6", 46.496, 38.313], ["M6", 57.296, 38.313], ["M6", 68.096, 38.313],
  ["M6", 3.296, 43.713], ["M6", 14.096, 43.713], ["M6", 24.896, 43.713], ["M6", 35.696, 43.713], ["M6", 46.496, 43.713], ["M6", 57.296, 43.713], ["M6", 68.096, 43.713],
  ["M6", 3.296, 49.113], ["M6", 14.096, 49.113], ["M6", 24.896, 49.113], ["M6", 35.696, 49.113], ["M6", 46.496, 49.113], ["M6", 57.296, 49.113], ["M6", 68.096, 49.113],
  ["M6", 3.296, 54.513], ["M6", 14.096, 54.513], ["M6", 24.896, 54.513], ["M6", 35.696, 54.513], ["M6", 46.496, 54.513], ["M6", 57.296, 54.513], ["M6", 68.096, 54.513],
  ["M6", 3.296, 59.913], ["M6", 14.096, 59.913], ["M6", 24.896, 59.913], ["M6", 35.696, 59.913], ["M6", 46.496, 59.913], ["M6", 57.296, 59.913], ["M6", 68.096, 59.913],
  ["M6", 3.296, 65.313], ["M6", 14.096, 65.313], ["M6", 24.896, 65.313], ["M6", 35.696, 65.313], ["M6", 46.496, 65.313], ["M6", 57.296, 65.313], ["M6", 68.096, 65.313],
  ["M6", 3.296, 70.713], ["M6", 14.096, 70.713], ["M6", 24.896, 70.713], ["M6", 35.696, 70.713], ["M6", 46.496, 70.713], ["M6", 57.296, 70.713], ["M6", 68.096, 70.713],
  ["M6", 3.296, 76.113], ["M6", 14.096, 76.113], ["M6", 24.896, 76.113], ["M6", 35.696, 76.113], ["M6", 46.496, 76.113], ["M6", 57.296, 76.113], ["M6", 68.096, 76.113],
  ["M6", 3.296, 81.513], ["M6", 14.096, 81.513], ["M6", 24.896, 81.513], ["M6", 35.696, 81.513], ["M6", 46.496, 81.513], ["M6", 57.296, 81.513], ["M6", 68.096, 81.513],
  ["M6", 3.296, 86.913], ["M6", 14.096, 86.913], ["M6", 24.896, 86.913], ["M6", 35.696, 86.913], ["M6", 46.496, 86.913], ["M6", 57.296, 86.913], ["M6", 68.096, 86.913],
  ["M6", 3.296, 92.313], ["M6", 14.096, 92.313], ["M6", 24.896, 92.313], ["M6", 35.696, 92.313], ["M6", 46.496, 92.313], ["M6", 57.296, 92.313], ["M6", 68.096, 92.313],
  ["M6", 3.296, 97.713], ["M6", 14.096, 97.713], ["M6", 24.896, 97.713], ["M6", 35.696, 97.713], ["M6", 46.496, 97.713], ["M6", 57.296, 97.713], ["M6", 68.096, 97.713],
  ["M6", 3.296, 103.113], ["M6", 14.096, 103.113], ["M6", 24.896, 103.113], ["M6", 35.696, 103.113], ["M6", 46.496, 103.113], ["M6", 57.296, 103.113], ["M6", 68.096, 103.113],
]
