# Korat-SHR sign-off configuration
include = "signoff/korat_shr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/korat_shr/1_2_yosys.v"
odb = "build/korat_shr/7_eco.odb"
gds = "build/korat_shr/7_eco.gds"

# Seven-layer platform derived from the kit by flow/make_platform.py
[platform]
lef = [
    "build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
    "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# Bump feed points on the M7 straps, 40 um apart at most in x and y over the core, from
# 'make power_sources' on the final database
[power]
sources.VDD = [
    ["M7", 8.440, 21.168],
    ["M7", 8.440, 59.184],
    ["M7", 8.440, 97.200],
    ["M7", 8.440, 135.216],
    ["M7", 8.440, 173.232],
    ["M7", 8.440, 211.248],
    ["M7", 8.440, 249.264],
    ["M7", 8.440, 287.280],
    ["M7", 8.440, 325.296],
    ["M7", 8.440, 363.312],
    ["M7", 48.440, 21.168],
    ["M7", 48.440, 59.184],
    ["M7", 48.440, 97.200],
    ["M7", 48.440, 135.216],
    ["M7", 48.440, 173.232],
    ["M7", 48.440, 211.248],
    ["M7", 48.440, 249.264],
    ["M7", 48.440, 287.280],
    ["M7", 48.440, 325.296],
    ["M7", 48.440, 363.312],
    ["M7", 88.440, 21.168],
    ["M7", 88.440, 59.184],
    ["M7", 88.440, 97.200],
    ["M7", 88.440, 135.216],
    ["M7", 88.440, 173.232],
    ["M7", 88.440, 211.248],
    ["M7", 88.440, 249.264],
    ["M7", 88.440, 287.280],
    ["M7", 88.440, 325.296],
    ["M7", 88.440, 363.312],
]
sources.VSS = [
    ["M7", 27.160, 21.168],
    ["M7", 27.160, 59.184],
    ["M7", 27.160, 97.200],
    ["M7", 27.160, 135.216],
    ["M7", 27.160, 173.232],
    ["M7", 27.160, 211.248],
    ["M7", 27.160, 249.264],
    ["M7", 27.160, 287.280],
    ["M7", 27.160, 325.296],
    ["M7", 27.160, 363.312],
    ["M7", 47.160, 21.168],
    ["M7", 47.160, 59.184],
    ["M7", 47.160, 97.200],
    ["M7", 47.160, 135.216],
    ["M7", 47.160, 173.232],
    ["M7", 47.160, 211.248],
    ["M7", 47.160, 249.264],
    ["M7", 47.160, 287.280],
    ["M7", 47.160, 325.296],
    ["M7", 47.160, 363.312],
    ["M7", 87.160, 21.168],
    ["M7", 87.160, 59.184],
    ["M7", 87.160, 97.200],
    ["M7", 87.160, 135.216],
    ["M7", 87.160, 173.232],
    ["M7", 87.160, 211.248],
    ["M7", 87.160, 249.264],
    ["M7", 87.160, 287.280],
    ["M7", 87.160, 325.296],
    ["M7", 87.160, 363.312],
]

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

# Release 1.2: the clock network's power is taken out without any other figure growing
[[goal]]
figure = "power_mw"
max = 66.0

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops and the chains are stitched by location after global placement"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
modes = ["func"]
reason = "the core reset is asynchronous at the port and enters clk only through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rng_rst_n"]
to = ["u_ring_reset.stage1"]
modes = ["func"]
reason = "the ring reset is asynchronous at the port and enters rng_clk only through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
modes = ["shift"]
reason = "in scan shift, where scan_en is free, the core reset still enters clk only through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rng_rst_n"]
to = ["u_ring_reset.stage1"]
modes = ["shift"]
reason = "in scan shift, where scan_en is free, the ring reset still enters rng_clk only through its two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req", "u_regs.ack", "u_regs.busy"]
reason = "the four-phase handshake levels between the ring node and the register file, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.req_write", "u_ring.req_addr", "u_ring.req_wdata"]
reason = "request fields held by the node from before req rises until after ack is seen, and used by the core only after its synchronized req"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rsp_status", "u_regs.rsp_rdata"]
reason = "response held by the core while ack is high, and taken by the node only after its synchronized ack rises"

# Registers that synthesis drops or renames
[[retimed]]
registers = ["u_fetch.s4_weight_y*", "u_fetch.s5_level1_wy*", "u_fetch.s5_corner*", "u_fetch.s8_base*", "u_fetch.s9_base*", "u_fetch.f6_dw0*", "u_fetch.f6_dw1*", "u_upsample0.s10_reciprocal*", "u_upsample1.s10_reciprocal*", "u_fetch.u_level1.slot_column*", "u_fetch.u_level2.slot_column*"]
reason = "synthesis removes register bits that always hold one value (the lowest bit of every interpolation weight is 1, the top bits of the level-2 bases and of the reciprocal are 0), which leaves no partner for them, and it gives the level-1 and level-2 windows' column slots a fourth element for a slot index of 3, which the slot counter (0 to 2) never reaches"

# Hand-off views committed for chip integration
[[rebuilt]]
committed = "views/korat_shr.lef"
built = "build/korat_shr/views/korat_shr.lef"

[[rebuilt]]
committed = "views/korat_shr_slow.lib"
built = "build/korat_shr/views/korat_shr_slow.lib"

[[rebuilt]]
committed = "views/korat_shr_fast.lib"
built = "build/korat_shr/views/korat_shr_fast.lib"

[[rebuilt]]
committed = "views/korat_shr_shift_slow.lib"
built = "build/korat_shr/views/korat_shr_shift_slow.lib"

[[rebuilt]]
committed = "views/korat_shr_shift_fast.lib"
built = "build/korat_shr/views/korat_shr_shift_fast.lib"
