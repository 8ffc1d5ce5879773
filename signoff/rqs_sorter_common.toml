[[macro]]
name = "rqs_bank"
lef = "build/$top_build/views/rqs_bank.lef"
gds = "build/$bank_build/views/rqs_bank.gds"
report = "build/signoff/$bank_build/report.json"
lib = { slow = "build/$bank_libs/rqs_bank_slow.lib", typical = "build/$bank_libs/rqs_bank_typical.lib", fast = "build/$bank_libs/rqs_bank_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[allow]]
what = "unread_input"
names = ["req*_data[49]", "req*_data[50]", "req*_data[51]", "req*_data[52]", "req*_data[53]", "req*_data[54]", "req*_data[55]", "req*_data[56]", "req*_data[57]", "req*_data[58]", "req*_data[59]", "req*_data[60]", "req*_data[61]", "req*_data[62]", "req*_data[63]"]
reason = "bits 63:49 of each request are reserved and not read (Waitsburg-RQS interface, Ports)"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_bank0/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops after the floorplan and stitched, with the partitions' chains, after the first global placement; u_bank0's scan inputs then come from the west end's chains instead of the scan_in port, and matter only while scan_en is high"

# RESETS
# Synthesis builds the scan_mode bypass of the core reset as an OA222 with a consensus term in which rst_n
# stays after scan_mode low has made it redundant, so the raw pin reaches the distribution registers in
# structure alone. This entry takes those paths before the reset scheme does.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_reset.bank_reset*", "u_reset.west_reset", "u_reset.east_reset"]
modes = ["func"]
reason = "with scan_mode low the bypass multiplexer passes only u_reset.u_core_sync's output; rst_n reaches the distribution registers only through the multiplexer's redundant consensus term"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asserted and released through u_reset.u_core_sync"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset pin, asserted and released through u_reset.u_apb_sync, and seen by the core's configuration capture through u_reset.u_apb_core_sync"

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

