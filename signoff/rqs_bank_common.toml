# The SRAMs' views are the kit's without their placeholder clock energy (4.3 mW a macro at 800 MHz), so
# that they draw the 1.2 and 2.5 mW of the specification, which [power] macro_mw adds. The timing tables are
# the kit's. make builds them (scripts/macro_power_view.py).
[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]
lib = { typical = "build/$bank_build/macro_views/fakeregfile_32x46.lib" }

# The bank is tested where it stands, in the top's testbench, whose staging SRAMs need their model too.
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after the first global placement"
