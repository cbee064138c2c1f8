# Sunlight-HSW partition sign-off
include = ["signoff/hsw_partition.limits.toml", "signoff/hsw_partition.common.toml"]
design = "designs/hsw_partition.json"

[files]
synth = "build/hsw_partition/1_synth.v"
odb = "build/hsw_partition/6_final.odb"
gds = "build/hsw_partition/6_final.gds"
