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
# The list is renewed with each frozen run; these 136 cells are those of
# runs be-19's, be-20's and be-22's final databases.
[frozen]
start  = "build/kildare_tlb/results/asap7/kildare_tlb/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_82291_", "_82290_", "_82289_", "_82288_", "_82287_", "_82286_", "_82285_", "_82283_",
          "_82282_", "_82281_", "_82280_", "_82279_", "_82278_", "_82118_", "_82117_", "_81474_",
          "_81473_", "_81467_", "_81466_", "_81465_", "_81045_", "_81044_", "_81042_", "_81041_",
          "_81040_", "_81039_", "_81038_", "_81037_", "_81036_", "_81035_", "_81034_", "_81033_",
          "_81032_", "_81031_", "_81030_", "_81029_", "_81026_", "_81025_", "_81002_", "_81001_",
          "_80998_", "_80997_", "_80996_", "_80995_", "_80994_", "_80993_", "_80992_", "_80991_",
          "_80990_", "_80989_", "_80988_", "_80986_", "_80985_", "_80984_", "_80983_", "_80982_",
          "_80963_", "_80962_", "_80959_", "_80958_", "_80957_", "_80956_", "_80955_", "_80954_",
          "_80953_", "_80952_", "_80951_", "_80950_", "_80949_", "_80948_", "_80947_", "_80946_",
          "_80945_", "_80944_", "_79529_", "_79528_", "_79527_", "_79526_", "_79525_", "_79524_",
          "_79522_", "_79521_", "_79520_", "_79519_", "_79518_", "_79517_", "_79496_", "_79495_",
          "_79493_", "_79492_", "_79491_", "_79490_", "_79489_", "_79488_", "_79487_", "_79486_",
          "_79485_", "_79484_", "_79482_", "_79481_", "_79324_", "_79323_", "_79253_", "_79229_",
          "_79228_", "_79227_", "_79226_", "_79179_", "_79178_", "_79149_", "_79148_", "_79147_",
          "_79145_", "_79144_", "wire12040", "_79143_", "_79142_", "_79139_", "_79135_", "_79134_",
          "_79133_", "_79131_", "_79130_", "_79129_", "_79128_", "_79127_", "load_slew12041", "fanout10437",
          "place9384", "hold11061", "_77962_", "_77961_", "_77929_", "_77928_", "place8335", "_77926_"]
reason = "gates of the frozen logic that the ECO left without a load, removed and not moved"

# ---------------------------------------------------------------- cell area
[[goal]]
figure = "cell_area_um2"                       # 1.01 x 9,693.67 um2, the frozen block's in runs be-20 and be-22
max    = 9790.60
