# ----------------------------------------------------------------------------
# kildare_tlb.toml  Sign-off configuration of the block
# ----------------------------------------------------------------------------
include  = "signoff/kildare_tlb.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/kildare_tlb/results/asap7/kildare_tlb/base/1_2_yosys.v"
odb   = "build/kildare_tlb/results/asap7/kildare_tlb/base/6_final.odb"
gds   = "build/kildare_tlb/results/asap7/kildare_tlb/base/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/kildare_tlb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/kildare_tlb_shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_enable = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and the lockup latch are added after synthesis"
