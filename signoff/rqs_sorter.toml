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
