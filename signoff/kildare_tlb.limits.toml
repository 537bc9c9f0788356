# Kildare-TLB sign-off limits, from the specification
kind  = "block"
kit   = "asap7"
cells = 96000                      # ceiling: twice the 48,000-cell estimate

[limits]
ir_drop_pct = 3                    # static drop on each rail

[routing]
top_layer        = "M7"            # signals on M1 to M7
top_supply_layer = "M9"            # power on M8 and M9

[power]
corner = "SS"                      # drop judged where the targets hold
macro_mw.fakeram7_256x34 = 1.5     # each macro reading every cycle
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram7_128x64 = 1.5

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = "clk"             # core clock, 937.5 MHz
modes          = ["func"]
period_ns      = 1.06667
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "cfg_clk"         # register port, 250 MHz, asynchronous
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"               # scan shift, 100 MHz
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ---------------------------------------------------------------- ports, functional mode
[[timing.port]]
name      = ["lsu_req_*", "tex_req_*"]     # requests, load-store unit abuts
modes     = ["func"]
input_ns  = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["lsu_rsp_*", "tex_rsp_*"]     # responses
modes     = ["func"]
input_ns  = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["mmu_*"]                      # miss, fill and invalidate, MMU across the core
modes     = ["func"]
input_ns  = [0.0, 0.580]
output_ns = [0.0, 0.580]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["cfg_*"]                      # register port on cfg_clk
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"                            # other pins, held to the tightest stated budget
modes     = ["func"]
input_ns  = [0.0, 0.580]
output_ns = [0.0, 0.580]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ---------------------------------------------------------------- ports, scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ---------------------------------------------------------------- throughput and latency
[[goal]]
figure = "bench_hit_translations_per_cycle"    # both ports, every request an L0 hit
min    = 2.0

[[goal]]
figure = "bench_l1_probes_per_cycle"           # every request an L0 miss and L1 hit
min    = 1.0

[[goal]]
figure = "bench_l0_hit_latency_cycles"
max    = 3

[[goal]]
figure = "bench_l1_hit_latency_cycles"
max    = 7

# ---------------------------------------------------------------- outline, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"                        # 223.02 x 111.51 um: 2:1 at 53% starting utilization
max    = 24870

# ---------------------------------------------------------------- release 1.1, clock tree and hold recovery
[[goal]]
figure = "cell_area_um2"                       # 9,503.26 um2 at release 1.0
max    = 9400

[[goal]]
figure = "power_mw"                            # at SS on the workload; 66.62 mW at release 1.0
max    = 66.2
