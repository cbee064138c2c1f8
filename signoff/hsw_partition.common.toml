# Sunlight-HSW partition sign-off, settings of both closures

[[mode]]
name = "func"
sdc = ["constraints/hsw_partition.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/hsw_partition.sdc"]
vars = { MODE = "shift" }

# Partition budgets: 60% of the period outside, so 0.60 ns at 1.0 GHz
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Record banks
[[macro]]
name = "fakeram_32x46"
model = ["tb/macros/fakeram_32x46.v"]

# Register files of the top, which the bench simulates around the partition
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in at the floorplan and stitched by location after global placement"

# Kit rules that the stock deck misses or reads only in sampled windows,
# over the whole die
[decks]
own = ["checks/drc/kit_rules.drc"]
