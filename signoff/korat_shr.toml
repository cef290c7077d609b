# Korat-SHR sign-off configuration
include = "signoff/korat_shr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/korat_shr/1_synth.v"
odb = "build/korat_shr/6_final.odb"
gds = "build/korat_shr/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/korat_shr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/korat_shr_shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops and the chains are stitched by location after global placement"
