# Sunlight-HSW top-level sign-off, settings of both closures

[[mode]]
name = "func"
sdc = ["constraints/hsw_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/hsw_top.sdc"]
vars = { MODE = "shift" }

# Scan ports in functional mode, where they carry no data but still reach
# the partitions' scan pins; 0.3 ns outside keeps those paths timed and
# leaves a partition's chain end time to cross the die to the west edge
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Supply feed points on the M9 mesh, 24 um apart on each net. VDD lands on
# the VDD strap nearest x = 12 + 24i and VSS on the VSS strap nearest
# x = 24 + 24i, both at y = 12 + 24j. The chip grid above the top must land
# on these points. Generated: the top's floorplan stage writes them from its
# grid, and flow/hsw_top/power_sources.py (make power-sources) copies them
# here; the top's floorplan check compares them.
[power]
sources.VDD = [
  ["M9", 10.000, 12.0],
  ["M9", 10.000, 36.0],
  ["M9", 10.000, 60.0],
  ["M9", 10.000, 84.0],
  ["M9", 10.000, 108.0],
  ["M9", 10.000, 132.0],
  ["M9", 10.000, 156.0],
  ["M9", 10.000, 180.0],
  ["M9", 37.000, 12.0],
  ["M9", 37.000, 36.0],
  ["M9", 37.000, 60.0],
  ["M9", 37.000, 84.0],
  ["M9", 37.000, 108.0],
  ["M9", 37.000, 132.0],
  ["M9", 37.000, 156.0],
  ["M9", 37.000, 180.0],
  ["M9", 58.600, 12.0],
  ["M9", 58.600, 36.0],
  ["M9", 58.600, 60.0],
  ["M9", 58.600, 84.0],
  ["M9", 58.600, 108.0],
  ["M9", 58.600, 132.0],
  ["M9", 58.600, 156.0],
  ["M9", 58.600, 180.0],
  ["M9", 85.600, 12.0],
  ["M9", 85.600, 36.0],
  ["M9", 85.600, 60.0],
  ["M9", 85.600, 84.0],
  ["M9", 85.600, 108.0],
  ["M9", 85.600, 132.0],
  ["M9", 85.600, 156.0],
  ["M9", 85.600, 180.0],
  ["M9", 107.200, 12.0],
  ["M9", 107.200, 36.0],
  ["M9", 107.200, 60.0],
  ["M9", 107.200, 84.0],
  ["M9", 107.200, 108.0],
  ["M9", 107.200, 132.0],
  ["M9", 107.200, 156.0],
  ["M9", 107.200, 180.0],
  ["M9", 134.200, 12.0],
  ["M9", 134.200, 36.0],
  ["M9", 134.200, 60.0],
  ["M9", 134.200, 84.0],
  ["M9", 134.200, 108.0],
  ["M9", 134.200, 132.0],
  ["M9", 134.200, 156.0],
  ["M9", 134.200, 180.0],
  ["M9", 155.800, 12.0],
  ["M9", 155.800, 36.0],
  ["M9", 155.800, 60.0],
  ["M9", 155.800, 84.0],
  ["M9", 155.800, 108.0],
  ["M9", 155.800, 132.0],
  ["M9", 155.800, 156.0],
  ["M9", 155.800, 180.0],
  ["M9", 177.400, 12.0],
  ["M9", 177.400, 36.0],
  ["M9", 177.400, 60.0],
  ["M9", 177.400, 84.0],
  ["M9", 177.400, 108.0],
  ["M9", 177.400, 132.0],
  ["M9", 177.400, 156.0],
  ["M9", 177.400, 180.0],
  ["M9", 204.400, 12.0],
  ["M9", 204.400, 36.0],
  ["M9", 204.400, 60.0],
  ["M9", 204.400, 84.0],
  ["M9", 204.400, 108.0],
  ["M9", 204.400, 132.0],
  ["M9", 204.400, 156.0],
  ["M9", 204.400, 180.0],
  ["M9", 226.000, 12.0],
  ["M9", 226.000, 36.0],
  ["M9", 226.000, 60.0],
  ["M9", 226.000, 84.0],
  ["M9", 226.000, 108.0],
  ["M9", 226.000, 132.0],
  ["M9", 226.000, 156.0],
  ["M9", 226.000, 180.0]
]
sources.VSS = [
  ["M9", 23.600, 12.0],
  ["M9", 23.600, 36.0],
  ["M9", 23.600, 60.0],
  ["M9", 23.600, 84.0],
  ["M9", 23.600, 108.0],
  ["M9", 23.600, 132.0],
  ["M9", 23.600, 156.0],
  ["M9", 23.600, 180.0],
  ["M9", 50.600, 12.0],
  ["M9", 50.600, 36.0],
  ["M9", 50.600, 60.0],
  ["M9", 50.600, 84.0],
  ["M9", 50.600, 108.0],
  ["M9", 50.600, 132.0],
  ["M9", 50.600, 156.0],
  ["M9", 50.600, 180.0],
  ["M9", 72.200, 12.0],
  ["M9", 72.200, 36.0],
  ["M9", 72.200, 60.0],
  ["M9", 72.200, 84.0],
  ["M9", 72.200, 108.0],
  ["M9", 72.200, 132.0],
  ["M9", 72.200, 156.0],
  ["M9", 72.200, 180.0],
  ["M9", 93.800, 12.0],
  ["M9", 93.800, 36.0],
  ["M9", 93.800, 60.0],
  ["M9", 93.800, 84.0],
  ["M9", 93.800, 108.0],
  ["M9", 93.800, 132.0],
  ["M9", 93.800, 156.0],
  ["M9", 93.800, 180.0],
  ["M9", 120.800, 12.0],
  ["M9", 120.800, 36.0],
  ["M9", 120.800, 60.0],
  ["M9", 120.800, 84.0],
  ["M9", 120.800, 108.0],
  ["M9", 120.800, 132.0],
  ["M9", 120.800, 156.0],
  ["M9", 120.800, 180.0],
  ["M9", 142.400, 12.0],
  ["M9", 142.400, 36.0],
  ["M9", 142.400, 60.0],
  ["M9", 142.400, 84.0],
  ["M9", 142.400, 108.0],
  ["M9", 142.400, 132.0],
  ["M9", 142.400, 156.0],
  ["M9", 142.400, 180.0],
  ["M9", 169.400, 12.0],
  ["M9", 169.400, 36.0],
  ["M9", 169.400, 60.0],
  ["M9", 169.400, 84.0],
  ["M9", 169.400, 108.0],
  ["M9", 169.400, 132.0],
  ["M9", 169.400, 156.0],
  ["M9", 169.400, 180.0],
  ["M9", 191.000, 12.0],
  ["M9", 191.000, 36.0],
  ["M9", 191.000, 60.0],
  ["M9", 191.000, 84.0],
  ["M9", 191.000, 108.0],
  ["M9", 191.000, 132.0],
  ["M9", 191.000, 156.0],
  ["M9", 191.000, 180.0],
  ["M9", 218.000, 12.0],
  ["M9", 218.000, 36.0],
  ["M9", 218.000, 60.0],
  ["M9", 218.000, 84.0],
  ["M9", 218.000, 108.0],
  ["M9", 218.000, 132.0],
  ["M9", 218.000, 156.0],
  ["M9", 218.000, 180.0]
]

# Intake FIFO, 128 rows of a hit pair in five macros
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# Warp buffer, two macros a lane
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# Record banks inside each partition
[[macro]]
name = "fakeram_32x46"
model = ["tb/macros/fakeram_32x46.v"]

# Hardened partition, four mirrored copies
[[macro]]
name = "hsw_partition"
lef = "$partition_views/hsw_partition.lef"
gds = "$partition_gds"
lib = { slow = "$partition_views/hsw_partition_slow.lib", typical = "$partition_views/hsw_partition_typical.lib", fast = "$partition_views/hsw_partition_fast.lib" }
report = "$partition_report"

# Register port bits that no register reads
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register map is word-aligned, so address bits 1:0 are ignored, and the widest writable field is TIMEOUT's bits 15:0, so write data bits 31:16 are ignored, as the interface's register map says"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously at the pins and reach only the clear pins of their reset synchronizers, which release through two more flops"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode holds both synchronized resets inactive in scan shift, so a reset pin reaches only the synchronizers' own flops, which stay out of the chains"

# Configuration copy, register clock to core clock
[[crossing]]
scheme = "synchroniser"
from = ["u_register_block.u_config_channel.request"]
reason = "request level of the configuration copy's four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_block.u_config_channel.acknowledge", "config_valid"]
reason = "acknowledge level of the configuration copy, and the core copy's valid level that asks the register side for a reload"

[[crossing]]
scheme = "qualified"
from = ["u_register_block.u_config_channel.hold_threshold", "u_register_block.u_config_channel.hold_timeout"]
reason = "held from the request's rise until the acknowledge falls; the core loads them only in the cycle after its synchronized request rises"

# Counter snapshot, core clock to register clock and back
[[crossing]]
scheme = "synchroniser"
from = ["u_register_block.u_counter_channel.request"]
reason = "request level of the counter read's four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_block.u_counter_channel.acknowledge", "u_register_block.u_counter_channel.core_active"]
reason = "acknowledge level of the counter read, and the core-active level that restarts a read which a core reset interrupts"

[[crossing]]
scheme = "qualified"
from = ["u_register_block.u_counter_channel.hold_select"]
reason = "register select held from the request's rise until the acknowledge falls; the core loads the snapshot only in the cycle after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_register_block.snapshot"]
reason = "snapshot held by the core from its acknowledge's rise until the request falls; the register side loads it only once its synchronized acknowledge and core-active levels are both high"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in at the floorplan and its five chains stitched by location after global placement; the RTL ties their outputs low"

# Kit rules that the stock deck misses or reads only in sampled windows,
# over the whole die
[decks]
own = ["checks/drc/kit_rules.drc"]
