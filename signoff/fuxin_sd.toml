# ----------------------------------------------------------------------------
# fuxin_sd.toml  Sign-off configuration of the fuxin_sd macro
# ----------------------------------------------------------------------------

include = "signoff/fuxin_sd.limits.toml"
design  = "design.json"
patience = 4

# clk_cfg is divided from clk_core's source at the modem top, so every clk_cfg
# edge coincides with a clk_core edge and the two are timed as one.
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/fuxin_sd_func_mode.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fuxin_sd_shift.sdc"]

# ============================================================================
# Clocks and crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["func"]
reason = "outside reset pins, each through a two-flop synchroniser on its own clock"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after placement"

# ============================================================================
# Netlist structure
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["llr_tlast", "cfg_bresp*", "cfg_rresp*",
          "llr_tdata[96]", "llr_tdata[97]", "llr_tdata[98]", "llr_tdata[99]", "llr_tdata[100]", "llr_tdata[101]", "llr_tdata[102]", "llr_tdata[103]",
          "llr_tdata[104]", "llr_tdata[105]", "llr_tdata[106]", "llr_tdata[107]", "llr_tdata[108]", "llr_tdata[109]", "llr_tdata[110]", "llr_tdata[111]",
          "llr_tdata[112]", "llr_tdata[113]", "llr_tdata[114]", "llr_tdata[115]", "llr_tdata[116]", "llr_tdata[117]", "llr_tdata[118]", "llr_tdata[119]",
          "llr_tdata[120]", "llr_tdata[121]", "llr_tdata[122]", "llr_tdata[123]", "llr_tdata[124]", "llr_tdata[125]", "llr_tdata[126]", "llr_tdata[127]"]
reason = "every RE is one packet, every response is OKAY, and tdata above bit 95 carries no LLR field"

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]",
          "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "cfg_wstrb*"]
reason = "no register has a field above bit 15, and writes are whole words"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ============================================================================
# Hand-off views
# ============================================================================

[[rebuilt]]
committed = "views/fuxin_sd.lef"
built     = "build/views/fuxin_sd.lef"

[[rebuilt]]
committed = "views/fuxin_sd_*.lib"
built     = "build/views/fuxin_sd_*.lib"

[[rebuilt]]
committed = "views/pin_order.cfg"
built     = "build/views/pin_order.cfg"

[[rebuilt]]
committed = "views/constraints/*.sdc"
built     = "build/views/constraints/*.sdc"
