# Sunlight-HSW top-level sign-off
include = ["signoff/hsw_top.limits.toml", "signoff/hsw_top.common.toml"]
design = "design.json"

# Partition's views, layout and sign-off report from its own build
[vars]
partition_views = "build/hsw_partition/views"
partition_gds = "build/hsw_partition/6_final.gds"
partition_report = "build/signoff/hsw_partition/report.json"

[files]
synth = "build/hsw_top/1_synth.v"
odb = "build/hsw_top/6_final.odb"
gds = "build/hsw_top/6_final.gds"
