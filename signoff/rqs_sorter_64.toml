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
sources.VDD = [["M9", 7.200, 11.949], ["M9", 7.200, 13.949], ["M9", 7.200, 15.949], ["M9", 7.200, 17.949], ["M9", 7.200, 19.949], ["M9", 7.200, 21.949], ["M9", 7.200, 23.949], ["M9", 7.200, 25.949], ["M9", 50.400, 11.949], ["M9", 50.400, 13.949], ["M9", 50.400, 15.949], ["M9", 50.400, 17.949], ["M9", 50.400, 19.949], ["M9", 50.400, 21.949], ["M9", 50.400, 23.949], ["M9", 50.400, 25.949], ["M9", 93.600, 11.949], ["M9", 93.600, 13.949], ["M9", 93.600, 15.949], ["M9", 93.600, 17.949], ["M9", 93.600, 19.949], ["M9", 93.600, 21.949], ["M9", 93.600, 23.949], ["M9", 93.600, 25.949], ["M9", 136.800, 11.949], ["M9", 136.800, 13.949], ["M9", 136.800, 15.949], ["M9", 136.800, 17.949], ["M9", 136.800, 19.949], ["M9", 136.800, 21.949], ["M9", 136.800, 23.949], ["M9", 136.800, 25.949], ["M9", 180.000, 11.949], ["M9", 180.000, 13.949], ["M9", 180.000, 15.949], ["M9", 180.000, 17.949], ["M9", 180.000, 19.949], ["M9", 180.000, 21.949], ["M9", 180.000, 23.949], ["M9", 180.000, 25.949], ["M9", 223.200, 11.949], ["M9", 223.200, 13.949], ["M9", 223.200, 15.949], ["M9", 223.200, 17.949], ["M9", 223.200, 19.949], ["M9", 223.200, 21.949], ["M9", 223.200, 23.949], ["M9", 223.200, 25.949], ["M9", 266.400, 11.949], ["M9", 266.400, 13.949], ["M9", 266.400, 15.949], ["M9", 266.400, 17.949], ["M9", 266.400, 19.949], ["M9", 266.400, 21.949], ["M9", 266.400, 23.949], ["M9", 266.400, 25.949], ["M9", 309.600, 11.949], ["M9", 309.600, 13.949], ["M9", 309.600, 15.949], ["M9", 309.600, 17.949], ["M9", 309.600, 19.949], ["M9", 309.600, 21.949], ["M9", 309.600, 23.949], ["M9", 309.600, 25.949], ["M9", 352.800, 11.949], ["M9", 352.800, 13.949], ["M9", 352.800, 15.949], ["M9", 352.800, 17.949], ["M9", 352.800, 19.949], ["M9", 352.800, 21.949], ["M9", 352.800, 23.949], ["M9", 352.800, 25.949], ["M9", 28.800, 49.835], ["M9", 28.800, 51.835], ["M9", 28.800, 53.835], ["M9", 28.800, 55.835], ["M9", 28.800, 57.835], ["M9", 28.800, 59.835], ["M9", 28.800, 61.835], ["M9", 28.800, 63.835], ["M9", 72.000, 49.835], ["M9", 72.000, 51.835], ["M9", 72.000, 53.835], ["M9", 72.000, 55.835], ["M9", 72.000, 57.835], ["M9", 72.000, 59.835], ["M9", 72.000, 61.835], ["M9", 72.000, 63.835], ["M9", 115.200, 49.835], ["M9", 115.200, 51.835], ["M9", 115.200, 53.835], ["M9", 115.200, 55.835], ["M9", 115.200, 57.835], ["M9", 115.200, 59.835], ["M9", 115.200, 61.835], ["M9", 115.200, 63.835], ["M9", 158.400, 49.835], ["M9", 158.400, 51.835], ["M9", 158.400, 53.835], ["M9", 158.400, 55.835], ["M9", 158.400, 57.835], ["M9", 158.400, 59.835], ["M9", 158.400, 61.835], ["M9", 158.400, 63.835], ["M9", 201.600, 49.835], ["M9", 201.600, 51.835], ["M9", 201.600, 53.835], ["M9", 201.600, 55.835], ["M9", 201.600, 57.835], ["M9", 201.600, 59.835], ["M9", 201.600, 61.835], ["M9", 201.600, 63.835], ["M9", 244.800, 49.835], ["M9", 244.800, 51.835], ["M9", 244.800, 53.835], ["M9", 244.800, 55.835], ["M9", 244.800, 57.835], ["M9", 244.800, 59.835], ["M9", 244.800, 61.835], ["M9", 244.800, 63.835], ["M9", 288.000, 49.835], ["M9", 288.000, 51.835], ["M9", 288.000, 53.835], ["M9", 288.000, 55.835], ["M9", 288.000, 57.835], ["M9", 288.000, 59.835], ["M9", 288.000, 61.835], ["M9", 288.000, 63.835], ["M9", 331.200, 49.835], ["M9", 331.200, 51.835], ["M9", 331.200, 53.835], ["M9", 331.200, 55.835], ["M9", 331.200, 57.835], ["M9", 331.200, 59.835], ["M9", 331.200, 61.835], ["M9", 331.200, 63.835], ["M9", 374.400, 49.835], ["M9", 374.400, 51.835], ["M9", 374.400, 53.835], ["M9", 374.400, 55.835], ["M9", 374.400, 57.835], ["M9", 374.400, 59.835], ["M9", 374.400, 61.835], ["M9", 374.400, 63.835], ["M9", 7.200, 87.721], ["M9", 7.200, 89.721], ["M9", 7.200, 91.721], ["M9", 7.200, 93.721], ["M9", 7.200, 95.721], ["M9", 7.200, 97.721], ["M9", 7.200, 99.721], ["M9", 7.200, 101.721], ["M9", 50.400, 87.721], ["M9", 50.400, 89.721], ["M9", 50.400, 91.721], ["M9", 50.400, 93.721], ["M9", 50.400, 95.721], ["M9", 50.400, 97.721], ["M9", 50.400, 99.721], ["M9", 50.400, 101.721], ["M9", 93.600, 87.721], ["M9", 93.600, 89.721], ["M9", 93.600, 91.721], ["M9", 93.600, 93.721], ["M9", 93.600, 95.721], ["M9", 93.600, 97.721], ["M9", 93.600, 99.721], ["M9", 93.600, 101.721], ["M9", 136.800, 87.721], ["M9", 136.800, 89.721], ["M9", 136.800, 91.721], ["M9", 136.800, 93.721], ["M9", 136.800, 95.721], ["M9", 136.800, 97.721], ["M9", 136.800, 99.721], ["M9", 136.800, 101.721], ["M9", 180.000, 87.721], ["M9", 180.000, 89.721], ["M9", 180.000, 91.721], ["M9", 180.000, 93.721], ["M9", 180.000, 95.721], ["M9", 180.000, 97.721], ["M9", 180.000, 99.721], ["M9", 180.000, 101.721], ["M9", 223.200, 87.721], ["M9", 223.200, 89.721], ["M9", 223.200, 91.721], ["M9", 223.200, 93.721], ["M9", 223.200, 95.721], ["M9", 223.200, 97.721], ["M9", 223.200, 99.721], ["M9", 223.200, 101.721], ["M9", 266.400, 87.721], ["M9", 266.400, 89.721], ["M9", 266.400, 91.721], ["M9", 266.400, 93.721], ["M9", 266.400, 95.721], ["M9", 266.400, 97.721], ["M9", 266.400, 99.721], ["M9", 266.400, 101.721], ["M9", 309.600, 87.721], ["M9", 309.600, 89.721], ["M9", 309.600, 91.721], ["M9", 309.600, 93.721], ["M9", 309.600, 95.721], ["M9", 309.600, 97.721], ["M9", 309.600, 99.721], ["M9", 309.600, 101.721], ["M9", 352.800, 87.721], ["M9", 352.800, 89.721], ["M9", 352.800, 91.721], ["M9", 352.800, 93.721], ["M9", 352.800, 95.721], ["M9", 352.800, 97.721], ["M9", 352.800, 99.721], ["M9", 352.800, 101.721]]
sources.VSS = [["M9", 25.600, 11.949], ["M9", 25.600, 13.949], ["M9", 25.600, 15.949], ["M9", 25.600, 17.949], ["M9", 25.600, 19.949], ["M9", 25.600, 21.949], ["M9", 25.600, 23.949], ["M9", 25.600, 25.949], ["M9", 68.800, 11.949], ["M9", 68.800, 13.949], ["M9", 68.800, 15.949], ["M9", 68.800, 17.949], ["M9", 68.800, 19.949], ["M9", 68.800, 21.949], ["M9", 68.800, 23.949], ["M9", 68.800, 25.949], ["M9", 112.000, 11.949], ["M9", 112.000, 13.949], ["M9", 112.000, 15.949], ["M9", 112.000, 17.949], ["M9", 112.000, 19.949], ["M9", 112.000, 21.949], ["M9", 112.000, 23.949], ["M9", 112.000, 25.949], ["M9", 155.200, 11.949], ["M9", 155.200, 13.949], ["M9", 155.200, 15.949], ["M9", 155.200, 17.949], ["M9", 155.200, 19.949], ["M9", 155.200, 21.949], ["M9", 155.200, 23.949], ["M9", 155.200, 25.949], ["M9", 198.400, 11.949], ["M9", 198.400, 13.949], ["M9", 198.400, 15.949], ["M9", 198.400, 17.949], ["M9", 198.400, 19.949], ["M9", 198.400, 21.949], ["M9", 198.400, 23.949], ["M9", 198.400, 25.949], ["M9", 241.600, 11.949], ["M9", 241.600, 13.949], ["M9", 241.600, 15.949], ["M9", 241.600, 17.949], ["M9", 241.600, 19.949], ["M9", 241.600, 21.949], ["M9", 241.600, 23.949], ["M9", 241.600, 25.949], ["M9", 284.800, 11.949], ["M9", 284.800, 13.949], ["M9", 284.800, 15.949], ["M9", 284.800, 17.949], ["M9", 284.800, 19.949], ["M9", 284.800, 21.949], ["M9", 284.800, 23.949], ["M9", 284.800, 25.949], ["M9", 328.000, 11.949], ["M9", 328.000, 13.949], ["M9", 328.000, 15.949], ["M9", 328.000, 17.949], ["M9", 328.000, 19.949], ["M9", 328.000, 21.949], ["M9", 328.000, 23.949], ["M9", 328.000, 25.949], ["M9", 371.200, 11.949], ["M9", 371.200, 13.949], ["M9", 371.200, 15.949], ["M9", 371.200, 17.949], ["M9", 371.200, 19.949], ["M9", 371.200, 21.949], ["M9", 371.200, 23.949], ["M9", 371.200, 25.949], ["M9", 4.000, 49.835], ["M9", 4.000, 51.835], ["M9", 4.000, 53.835], ["M9", 4.000, 55.835], ["M9", 4.000, 57.835], ["M9", 4.000, 59.835], ["M9", 4.000, 61.835], ["M9", 4.000, 63.835], ["M9", 47.200, 49.835], ["M9", 47.200, 51.835], ["M9", 47.200, 53.835], ["M9", 47.200, 55.835], ["M9", 47.200, 57.835], ["M9", 47.200, 59.835], ["M9", 47.200, 61.835], ["M9", 47.200, 63.835], ["M9", 90.400, 49.835], ["M9", 90.400, 51.835], ["M9", 90.400, 53.835], ["M9", 90.400, 55.835], ["M9", 90.400, 57.835], ["M9", 90.400, 59.835], ["M9", 90.400, 61.835], ["M9", 90.400, 63.835], ["M9", 133.600, 49.835], ["M9", 133.600, 51.835], ["M9", 133.600, 53.835], ["M9", 133.600, 55.835], ["M9", 133.600, 57.835], ["M9", 133.600, 59.835], ["M9", 133.600, 61.835], ["M9", 133.600, 63.835], ["M9", 176.800, 49.835], ["M9", 176.800, 51.835], ["M9", 176.800, 53.835], ["M9", 176.800, 55.835], ["M9", 176.800, 57.835], ["M9", 176.800, 59.835], ["M9", 176.800, 61.835], ["M9", 176.800, 63.835], ["M9", 220.000, 49.835], ["M9", 220.000, 51.835], ["M9", 220.000, 53.835], ["M9", 220.000, 55.835], ["M9", 220.000, 57.835], ["M9", 220.000, 59.835], ["M9", 220.000, 61.835], ["M9", 220.000, 63.835], ["M9", 263.200, 49.835], ["M9", 263.200, 51.835], ["M9", 263.200, 53.835], ["M9", 263.200, 55.835], ["M9", 263.200, 57.835], ["M9", 263.200, 59.835], ["M9", 263.200, 61.835], ["M9", 263.200, 63.835], ["M9", 306.400, 49.835], ["M9", 306.400, 51.835], ["M9", 306.400, 53.835], ["M9", 306.400, 55.835], ["M9", 306.400, 57.835], ["M9", 306.400, 59.835], ["M9", 306.400, 61.835], ["M9", 306.400, 63.835], ["M9", 349.600, 49.835], ["M9", 349.600, 51.835], ["M9", 349.600, 53.835], ["M9", 349.600, 55.835], ["M9", 349.600, 57.835], ["M9", 349.600, 59.835], ["M9", 349.600, 61.835], ["M9", 349.600, 63.835], ["M9", 25.600, 87.721], ["M9", 25.600, 89.721], ["M9", 25.600, 91.721], ["M9", 25.600, 93.721], ["M9", 25.600, 95.721], ["M9", 25.600, 97.721], ["M9", 25.600, 99.721], ["M9", 25.600, 101.721], ["M9", 68.800, 87.721], ["M9", 68.800, 89.721], ["M9", 68.800, 91.721], ["M9", 68.800, 93.721], ["M9", 68.800, 95.721], ["M9", 68.800, 97.721], ["M9", 68.800, 99.721], ["M9", 68.800, 101.721], ["M9", 112.000, 87.721], ["M9", 112.000, 89.721], ["M9", 112.000, 91.721], ["M9", 112.000, 93.721], ["M9", 112.000, 95.721], ["M9", 112.000, 97.721], ["M9", 112.000, 99.721], ["M9", 112.000, 101.721], ["M9", 155.200, 87.721], ["M9", 155.200, 89.721], ["M9", 155.200, 91.721], ["M9", 155.200, 93.721], ["M9", 155.200, 95.721], ["M9", 155.200, 97.721], ["M9", 155.200, 99.721], ["M9", 155.200, 101.721], ["M9", 198.400, 87.721], ["M9", 198.400, 89.721], ["M9", 198.400, 91.721], ["M9", 198.400, 93.721], ["M9", 198.400, 95.721], ["M9", 198.400, 97.721], ["M9", 198.400, 99.721], ["M9", 198.400, 101.721], ["M9", 241.600, 87.721], ["M9", 241.600, 89.721], ["M9", 241.600, 91.721], ["M9", 241.600, 93.721], ["M9", 241.600, 95.721], ["M9", 241.600, 97.721], ["M9", 241.600, 99.721], ["M9", 241.600, 101.721], ["M9", 284.800, 87.721], ["M9", 284.800, 89.721], ["M9", 284.800, 91.721], ["M9", 284.800, 93.721], ["M9", 284.800, 95.721], ["M9", 284.800, 97.721], ["M9", 284.800, 99.721], ["M9", 284.800, 101.721], ["M9", 328.000, 87.721], ["M9", 328.000, 89.721], ["M9", 328.000, 91.721], ["M9", 328.000, 93.721], ["M9", 328.000, 95.721], ["M9", 328.000, 97.721], ["M9", 328.000, 99.721], ["M9", 328.000, 101.721], ["M9", 371.200, 87.721], ["M9", 371.200, 89.721], ["M9", 371.200, 91.721], ["M9", 371.200, 93.721], ["M9", 371.200, 95.721], ["M9", 371.200, 97.721], ["M9", 371.200, 99.721], ["M9", 371.200, 101.721]]
