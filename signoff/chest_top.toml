# ============================================================================
# chest_top.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/chest_top.limits.toml", "signoff/chest_top_bumps.toml"]
design  = "designs/chest_top.json"

[files]
synth = "build/chest_top/1_synth.v"
odb   = "build/chest_top/6_final.odb"
gds   = "build/chest_top/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/chest_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/chest_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The pilot, detector and AXI4-Lite budgets are the specification's and stand
# in the included limits. These entries give the rest.
[[timing.port]]
name      = ["det_ready"]
modes     = ["func"]
input_ns  = [0.0, 0.470]

[[timing.port]]
name      = ["pilot_ready"]
modes     = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# ----------------------------------------------------------------------------
# Hardened tile and memory macros
# ----------------------------------------------------------------------------

[[macro]]
name = "chest_tile"
lef  = "build/chest_tile/views/chest_tile.lef"
gds  = "build/chest_tile/6_final.gds"
lib  = { slow = "build/chest_tile/views/chest_tile_slow.lib", typical = "build/chest_tile/views/chest_tile_typical.lib", fast = "build/chest_tile/views/chest_tile_fast.lib" }

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["tb/models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, "u_tile_*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are put in after synthesis; the RTL ties scan_out and the tiles' scan inputs low, and the chains drive the tiles' scan inputs, which the tiles read only while scan_en is high"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches, open while the clock is low, where each chain leaves its tile for the spine's tree and where it passes from the free branch to the gated one"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite access completes with OKAY (Interface Datasheet, section 6.1)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words at word-aligned addresses, so the two low address bits are ignored (Interface Datasheet, section 6.1)"
