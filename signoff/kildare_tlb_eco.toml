# ----------------------------------------------------------------------------
# kildare_tlb_eco.toml  Sign-off configuration of the parity ECO level
# ----------------------------------------------------------------------------
include  = "signoff/kildare_tlb_eco.limits.toml"
design   = "build/eco/src/design.json"
patience = 4

# The design is the copy that make eco_src patches. The layout checks read
# the ECO database that make eco_parity and eco_gds build on the frozen
# block's final database; make signoff builds both in turn.

[files]
synth = "build/kildare_tlb_eco_synth/results/asap7/kildare_tlb/base/1_2_yosys.v"
odb   = "build/kildare_tlb_eco/results/asap7/kildare_tlb/base/6_final.odb"
gds   = "build/kildare_tlb_eco/results/asap7/kildare_tlb/base/6_final.gds"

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
model = ["build/eco/src/tb/macros/fakeram7_256x34.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["build/eco/src/tb/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["build/eco/src/tb/macros/fakeram7_128x64.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_enable = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and the lockup latch are added after synthesis"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "latch"
names  = ["scan_lockup_cfg_to_clk"]
reason = "lockup latch between the cfg_clk and clk flops of scan chain 0"

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register field lies above bit 11; the port keeps the 32-bit data width of the register bus"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset pin, asserted asynchronously and released through u_core_reset on clk and u_cfg.u_core_reset on cfg_clk"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
modes  = ["func"]
reason = "register port reset pin, asserted asynchronously and released through u_cfg_reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg.req_level", "u_regs.ack_level"]
reason = "four-phase request and acknowledge levels of the register port, a two-flop synchronizer each way"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg.addr_held", "u_cfg.write_held", "u_cfg.wdata_held"]
reason = "held from before the request level rises until the core's synchronized request falls, and used only in the cycle after it rises"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.rdata"]
reason = "held from the rise of the core's acknowledge level until the next access, and captured when the synchronized acknowledge rises"

# ---------------------------------------------------------------- frozen database
# The ECO starts from the frozen block's final database. The cells under
# except are the frozen gates that eco_parity.tcl left without a load and
# removed, as it lists them in 5_4_eco_frozen.toml in the ECO's results. The
# refetch mark replaces the input logic of the 64 park_force_l1 registers.
# The list is renewed with each frozen run; these 94 cells are those of run
# be-18's final database.
[frozen]
start  = "build/kildare_tlb/results/asap7/kildare_tlb/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_76990_", "_76989_", "_76988_", "_76987_", "_76986_", "_76869_", "_76683_", "_76682_",
          "_76681_", "_76253_", "_76250_", "_76249_", "_76248_", "_76247_", "_76246_", "_76245_",
          "_76244_", "_76243_", "_76242_", "_76241_", "_76240_", "_76239_", "_76238_", "_76235_",
          "_76234_", "_76233_", "_76211_", "_76208_", "_76207_", "_76206_", "_76205_", "_76204_",
          "_76203_", "_76202_", "_76200_", "_76199_", "_76198_", "_76197_", "_76196_", "_76194_",
          "_76193_", "_76192_", "_76191_", "_76179_", "_76177_", "_76176_", "_76175_", "_76174_",
          "_76173_", "_76172_", "_76170_", "_74812_", "_74811_", "_74810_", "_74808_", "_74807_",
          "_74780_", "_74779_", "_74778_", "_74777_", "_74775_", "_74572_", "_74521_", "_74520_",
          "_74519_", "_74518_", "_74517_", "_74516_", "_74515_", "_74500_", "_74456_", "_74428_",
          "_74427_", "_74426_", "_74425_", "_74424_", "_74423_", "_74422_", "_74421_", "_74420_",
          "_74417_", "_74414_", "_74413_", "_74412_", "_74411_", "_73245_", "_73244_", "_73242_",
          "_73213_", "load_slew12085", "load_slew12086", "fanout10512", "place9539", "place9540"]
reason = "gates of the frozen logic that the ECO left without a load, removed and not moved"

# ---------------------------------------------------------------- cell area
[[goal]]
figure = "cell_area_um2"                       # 1.01 x 9,486.80 um2, the frozen block's in run be-18
max    = 9581.66
