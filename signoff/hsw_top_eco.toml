# Sunlight-HSW top-level sign-off after the kit update
include = ["signoff/hsw_top.limits.toml", "signoff/hsw_top.common.toml"]
design = "design.json"

# Build folder, which a scratch run names with -D build=FOLDER, and the
# partition's views, layout and sign-off report from its own change
[vars]
build = "build"
partition_views = "build/hsw_partition_eco/views"
partition_gds = "build/hsw_partition_eco/6_final.gds"
partition_report = "build/signoff/hsw_partition_eco/report.json"

# The change's database and GDS. Equivalence is proved against the frozen
# synthesized netlist, since the change leaves the function as it was.
[files]
synth = "$build/hsw_top/1_synth.v"
odb = "$build/hsw_top_eco/6_final.odb"
gds = "$build/hsw_top_eco/6_final.gds"

# The frozen database, whose outline, pins, logic, clock tree and placement
# stay. The change moves and removes no cell, so keeping the placement also
# holds every macro where the frozen floorplan put it, by check.
[frozen]
start = "$build/hsw_top/6_final.odb"
keep = ["ports", "outline", "pins", "pin_order", "logic", "clock_tree", "placement"]

# Corners of the updated kit, every flavour: Liberty with the banned cells
# marked dont_use, and extraction rules with 10% more capacitance on M1 to M7
[[corner]]
name = "SS"
lib = ["$build/kit_update/lib/NLDM/asap7sc7p5t_*_SS_nldm_*"]
rcx = "$build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["$build/kit_update/lib/NLDM/asap7sc7p5t_*_TT_nldm_*"]
rcx = "$build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["$build/kit_update/lib/NLDM/asap7sc7p5t_*_FF_nldm_*"]
rcx = "$build/kit_update/rcx_patterns.rules"
