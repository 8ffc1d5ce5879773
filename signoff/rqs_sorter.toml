include = "signoff/rqs_sorter.limits.toml"
design = "design.json"

[files]
synth = "build/rqs_sorter/synth/rqs_sorter.v"
def = "build/rqs_sorter/final.def"
gds = "build/rqs_sorter/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rqs_sorter.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rqs_sorter.sdc"]

# SUPPLY BUMPS
# The supply enters at bumps over the M9 straps: 16 um pads on a 21.6 um grid in two rows 56.8 um apart, the
# rails alternating along a row and between the rows, so each rail's bumps are 43.2 um apart along a row.
# Each pad feeds its rail's strap at eight points under it. The lines below are written by
# flow/rqs_sorter/bumps.tcl from the final layout; make top-bumps fails when they differ from it.
[power]
sources.VDD = [["M9", 7.200, 21.418], ["M9", 7.200, 23.418], ["M9", 7.200, 25.418], ["M9", 7.200, 27.418], ["M9", 7.200, 29.418], ["M9", 7.200, 31.418], ["M9", 7.200, 33.418], ["M9", 7.200, 35.418], ["M9", 50.400, 21.418], ["M9", 50.400, 23.418], ["M9", 50.400, 25.418], ["M9", 50.400, 27.418], ["M9", 50.400, 29.418], ["M9", 50.400, 31.418], ["M9", 50.400, 33.418], ["M9", 50.400, 35.418], ["M9", 93.600, 21.418], ["M9", 93.600, 23.418], ["M9", 93.600, 25.418], ["M9", 93.600, 27.418], ["M9", 93.600, 29.418], ["M9", 93.600, 31.418], ["M9", 93.600, 33.418], ["M9", 93.600, 35.418], ["M9", 136.800, 21.418], ["M9", 136.800, 23.418], ["M9", 136.800, 25.418], ["M9", 136.800, 27.418], ["M9", 136.800, 29.418], ["M9", 136.800, 31.418], ["M9", 136.800, 33.418], ["M9", 136.800, 35.418], ["M9", 180.000, 21.418], ["M9", 180.000, 23.418], ["M9", 180.000, 25.418], ["M9", 180.000, 27.418], ["M9", 180.000, 29.418], ["M9", 180.000, 31.418], ["M9", 180.000, 33.418], ["M9", 180.000, 35.418], ["M9", 223.200, 21.418], ["M9", 223.200, 23.418], ["M9", 223.200, 25.418], ["M9", 223.200, 27.418], ["M9", 223.200, 29.418], ["M9", 223.200, 31.418], ["M9", 223.200, 33.418], ["M9", 223.200, 35.418], ["M9", 266.400, 21.418], ["M9", 266.400, 23.418], ["M9", 266.400, 25.418], ["M9", 266.400, 27.418], ["M9", 266.400, 29.418], ["M9", 266.400, 31.418], ["M9", 266.400, 33.418], ["M9", 266.400, 35.418], ["M9", 309.600, 21.418], ["M9", 309.600, 23.418], ["M9", 309.600, 25.418], ["M9", 309.600, 27.418], ["M9", 309.600, 29.418], ["M9", 309.600, 31.418], ["M9", 309.600, 33.418], ["M9", 309.600, 35.418], ["M9", 352.800, 21.418], ["M9", 352.800, 23.418], ["M9", 352.800, 25.418], ["M9", 352.800, 27.418], ["M9", 352.800, 29.418], ["M9", 352.800, 31.418], ["M9", 352.800, 33.418], ["M9", 352.800, 35.418], ["M9", 396.000, 21.418], ["M9", 396.000, 23.418], ["M9", 396.000, 25.418], ["M9", 396.000, 27.418], ["M9", 396.000, 29.418], ["M9", 396.000, 31.418], ["M9", 396.000, 33.418], ["M9", 396.000, 35.418], ["M9", 439.200, 21.418], ["M9", 439.200, 23.418], ["M9", 439.200, 25.418], ["M9", 439.200, 27.418], ["M9", 439.200, 29.418], ["M9", 439.200, 31.418], ["M9", 439.200, 33.418], ["M9", 439.200, 35.418], ["M9", 28.800, 78.252], ["M9", 28.800, 80.252], ["M9", 28.800, 82.252], ["M9", 28.800, 84.252], ["M9", 28.800, 86.252], ["M9", 28.800, 88.252], ["M9", 28.800, 90.252], ["M9", 28.800, 92.252], ["M9", 72.000, 78.252], ["M9", 72.000, 80.252], ["M9", 72.000, 82.252], ["M9", 72.000, 84.252], ["M9", 72.000, 86.252], ["M9", 72.000, 88.252], ["M9", 72.000, 90.252], ["M9", 72.000, 92.252], ["M9", 115.200, 78.252], ["M9", 115.200, 80.252], ["M9", 115.200, 82.252], ["M9", 115.200, 84.252], ["M9", 115.200, 86.252], ["M9", 115.200, 88.252], ["M9", 115.200, 90.252], ["M9", 115.200, 92.252], ["M9", 158.400, 78.252], ["M9", 158.400, 80.252], ["M9", 158.400, 82.252], ["M9", 158.400, 84.252], ["M9", 158.400, 86.252], ["M9", 158.400, 88.252], ["M9", 158.400, 90.252], ["M9", 158.400, 92.252], ["M9", 201.600, 78.252], ["M9", 201.600, 80.252], ["M9", 201.600, 82.252], ["M9", 201.600, 84.252], ["M9", 201.600, 86.252], ["M9", 201.600, 88.252], ["M9", 201.600, 90.252], ["M9", 201.600, 92.252], ["M9", 244.800, 78.252], ["M9", 244.800, 80.252], ["M9", 244.800, 82.252], ["M9", 244.800, 84.252], ["M9", 244.800, 86.252], ["M9", 244.800, 88.252], ["M9", 244.800, 90.252], ["M9", 244.800, 92.252], ["M9", 288.000, 78.252], ["M9", 288.000, 80.252], ["M9", 288.000, 82.252], ["M9", 288.000, 84.252], ["M9", 288.000, 86.252], ["M9", 288.000, 88.252], ["M9", 288.000, 90.252], ["M9", 288.000, 92.252], ["M9", 331.200, 78.252], ["M9", 331.200, 80.252], ["M9", 331.200, 82.252], ["M9", 331.200, 84.252], ["M9", 331.200, 86.252], ["M9", 331.200, 88.252], ["M9", 331.200, 90.252], ["M9", 331.200, 92.252], ["M9", 374.400, 78.252], ["M9", 374.400, 80.252], ["M9", 374.400, 82.252], ["M9", 374.400, 84.252], ["M9", 374.400, 86.252], ["M9", 374.400, 88.252], ["M9", 374.400, 90.252], ["M9", 374.400, 92.252], ["M9", 417.600, 78.252], ["M9", 417.600, 80.252], ["M9", 417.600, 82.252], ["M9", 417.600, 84.252], ["M9", 417.600, 86.252], ["M9", 417.600, 88.252], ["M9", 417.600, 90.252], ["M9", 417.600, 92.252]]
sources.VSS = [["M9", 25.600, 21.418], ["M9", 25.600, 23.418], ["M9", 25.600, 25.418], ["M9", 25.600, 27.418], ["M9", 25.600, 29.418], ["M9", 25.600, 31.418], ["M9", 25.600, 33.418], ["M9", 25.600, 35.418], ["M9", 68.800, 21.418], ["M9", 68.800, 23.418], ["M9", 68.800, 25.418], ["M9", 68.800, 27.418], ["M9", 68.800, 29.418], ["M9", 68.800, 31.418], ["M9", 68.800, 33.418], ["M9", 68.800, 35.418], ["M9", 112.000, 21.418], ["M9", 112.000, 23.418], ["M9", 112.000, 25.418], ["M9", 112.000, 27.418], ["M9", 112.000, 29.418], ["M9", 112.000, 31.418], ["M9", 112.000, 33.418], ["M9", 112.000, 35.418], ["M9", 155.200, 21.418], ["M9", 155.200, 23.418], ["M9", 155.200, 25.418], ["M9", 155.200, 27.418], ["M9", 155.200, 29.418], ["M9", 155.200, 31.418], ["M9", 155.200, 33.418], ["M9", 155.200, 35.418], ["M9", 198.400, 21.418], ["M9", 198.400, 23.418], ["M9", 198.400, 25.418], ["M9", 198.400, 27.418], ["M9", 198.400, 29.418], ["M9", 198.400, 31.418], ["M9", 198.400, 33.418], ["M9", 198.400, 35.418], ["M9", 241.600, 21.418], ["M9", 241.600, 23.418], ["M9", 241.600, 25.418], ["M9", 241.600, 27.418], ["M9", 241.600, 29.418], ["M9", 241.600, 31.418], ["M9", 241.600, 33.418], ["M9", 241.600, 35.418], ["M9", 284.800, 21.418], ["M9", 284.800, 23.418], ["M9", 284.800, 25.418], ["M9", 284.800, 27.418], ["M9", 284.800, 29.418], ["M9", 284.800, 31.418], ["M9", 284.800, 33.418], ["M9", 284.800, 35.418], ["M9", 328.000, 21.418], ["M9", 328.000, 23.418], ["M9", 328.000, 25.418], ["M9", 328.000, 27.418], ["M9", 328.000, 29.418], ["M9", 328.000, 31.418], ["M9", 328.000, 33.418], ["M9", 328.000, 35.418], ["M9", 371.200, 21.418], ["M9", 371.200, 23.418], ["M9", 371.200, 25.418], ["M9", 371.200, 27.418], ["M9", 371.200, 29.418], ["M9", 371.200, 31.418], ["M9", 371.200, 33.418], ["M9", 371.200, 35.418], ["M9", 414.400, 21.418], ["M9", 414.400, 23.418], ["M9", 414.400, 25.418], ["M9", 414.400, 27.418], ["M9", 414.400, 29.418], ["M9", 414.400, 31.418], ["M9", 414.400, 33.418], ["M9", 414.400, 35.418], ["M9", 4.000, 78.252], ["M9", 4.000, 80.252], ["M9", 4.000, 82.252], ["M9", 4.000, 84.252], ["M9", 4.000, 86.252], ["M9", 4.000, 88.252], ["M9", 4.000, 90.252], ["M9", 4.000, 92.252], ["M9", 47.200, 78.252], ["M9", 47.200, 80.252], ["M9", 47.200, 82.252], ["M9", 47.200, 84.252], ["M9", 47.200, 86.252], ["M9", 47.200, 88.252], ["M9", 47.200, 90.252], ["M9", 47.200, 92.252], ["M9", 90.400, 78.252], ["M9", 90.400, 80.252], ["M9", 90.400, 82.252], ["M9", 90.400, 84.252], ["M9", 90.400, 86.252], ["M9", 90.400, 88.252], ["M9", 90.400, 90.252], ["M9", 90.400, 92.252], ["M9", 133.600, 78.252], ["M9", 133.600, 80.252], ["M9", 133.600, 82.252], ["M9", 133.600, 84.252], ["M9", 133.600, 86.252], ["M9", 133.600, 88.252], ["M9", 133.600, 90.252], ["M9", 133.600, 92.252], ["M9", 176.800, 78.252], ["M9", 176.800, 80.252], ["M9", 176.800, 82.252], ["M9", 176.800, 84.252], ["M9", 176.800, 86.252], ["M9", 176.800, 88.252], ["M9", 176.800, 90.252], ["M9", 176.800, 92.252], ["M9", 220.000, 78.252], ["M9", 220.000, 80.252], ["M9", 220.000, 82.252], ["M9", 220.000, 84.252], ["M9", 220.000, 86.252], ["M9", 220.000, 88.252], ["M9", 220.000, 90.252], ["M9", 220.000, 92.252], ["M9", 263.200, 78.252], ["M9", 263.200, 80.252], ["M9", 263.200, 82.252], ["M9", 263.200, 84.252], ["M9", 263.200, 86.252], ["M9", 263.200, 88.252], ["M9", 263.200, 90.252], ["M9", 263.200, 92.252], ["M9", 306.400, 78.252], ["M9", 306.400, 80.252], ["M9", 306.400, 82.252], ["M9", 306.400, 84.252], ["M9", 306.400, 86.252], ["M9", 306.400, 88.252], ["M9", 306.400, 90.252], ["M9", 306.400, 92.252], ["M9", 349.600, 78.252], ["M9", 349.600, 80.252], ["M9", 349.600, 82.252], ["M9", 349.600, 84.252], ["M9", 349.600, 86.252], ["M9", 349.600, 88.252], ["M9", 349.600, 90.252], ["M9", 349.600, 92.252], ["M9", 392.800, 78.252], ["M9", 392.800, 80.252], ["M9", 392.800, 82.252], ["M9", 392.800, 84.252], ["M9", 392.800, 86.252], ["M9", 392.800, 88.252], ["M9", 392.800, 90.252], ["M9", 392.800, 92.252], ["M9", 436.000, 78.252], ["M9", 436.000, 80.252], ["M9", 436.000, 82.252], ["M9", 436.000, 84.252], ["M9", 436.000, 86.252], ["M9", 436.000, 88.252], ["M9", 436.000, 90.252], ["M9", 436.000, 92.252]]

[[macro]]
name = "rqs_bank"
lef = "build/rqs_sorter/views/rqs_bank.lef"
gds = "build/rqs_bank/views/rqs_bank.gds"
lib = { slow = "build/rqs_sorter/views/rqs_bank_slow.lib", typical = "build/rqs_sorter/views/rqs_bank_typical.lib", fast = "build/rqs_sorter/views/rqs_bank_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[allow]]
what = "unread_input"
names = ["req*_data[49]", "req*_data[50]", "req*_data[51]", "req*_data[52]", "req*_data[53]", "req*_data[54]", "req*_data[55]", "req*_data[56]", "req*_data[57]", "req*_data[58]", "req*_data[59]", "req*_data[60]", "req*_data[61]", "req*_data[62]", "req*_data[63]"]
reason = "bits 63:49 of each request are reserved and not read (Waitsburg-RQS interface, Ports)"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops after the floorplan and stitched, with the partitions' chains, after the first global placement"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asserted and released through u_reset.u_core_sync"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset pin, asserted and released through u_reset.u_apb_sync"

# CONFIGURATION HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.config_request*"]
reason = "four-phase request from pclk, synchronized by u_west.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_west.config_acknowledge*"]
reason = "four-phase acknowledge from clk, synchronized by u_apb.u_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_west.config_need*"]
reason = "level from clk that asks for the configuration after a core reset, synchronized by u_apb.u_need_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.snapshot_threshold*", "u_apb.snapshot_age_limit*", "u_apb.snapshot_seed_fold*"]
reason = "held from before the request rises until the acknowledge is seen; the core captures it on the synchronized request"

# TEST MODE
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "with scan_mode high the reset pins bypass their synchronizers and act on the flops at the next edge, as the tester drives them"
