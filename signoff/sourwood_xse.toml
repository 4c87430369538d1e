# ============================================================================
# sourwood_xse.toml : sign-off configuration of the flat block
# ============================================================================

include = "signoff/sourwood_xse.limits.toml"
design  = "design.json"

# axil_clk is clk divided by two outside the block, with rising edges aligned
related_clocks = [["clk", "axil_clk"]]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sourwood_xse.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sourwood_xse.sdc"]

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
[files]
synth = "build/sourwood_xse/synth/synth.v"
def   = "build/sourwood_xse/final.def"
gds   = "build/sourwood_xse/final.gds"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis"

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the registers are 32-bit words, so the byte offset of an AXI4-Lite address is not decoded"

[[allow]]
what   = "unread_input"
names  = ["s_axil_wdata[5]",
          "s_axil_wdata[6]",
          "s_axil_wdata[7]",
          "s_axil_wdata[9]",
          "s_axil_wdata[10]",
          "s_axil_wdata[11]",
          "s_axil_wdata[12]",
          "s_axil_wdata[13]",
          "s_axil_wdata[14]",
          "s_axil_wdata[15]",
          "s_axil_wdata[16]",
          "s_axil_wdata[17]",
          "s_axil_wdata[18]",
          "s_axil_wdata[19]",
          "s_axil_wdata[20]",
          "s_axil_wdata[21]",
          "s_axil_wdata[22]",
          "s_axil_wdata[23]",
          "s_axil_wdata[24]",
          "s_axil_wdata[25]",
          "s_axil_wdata[26]",
          "s_axil_wdata[27]",
          "s_axil_wdata[28]",
          "s_axil_wdata[29]",
          "s_axil_wdata[30]",
          "s_axil_wdata[31]"]
reason = "no register field lies in these write data bits: fields use bits 4:0 and 8 at most, and a write to a counter clears it whatever its data"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_core.stage1_n"]
modes  = ["func"]
reason = "two-stage synchronizer on clk, asserted and released on the second edge"

[[crossing]]
scheme = "reset"
from   = ["axil_rst_n"]
to     = ["u_rst_axil.stage1_n"]
modes  = ["func"]
reason = "two-stage synchronizer on axil_clk, asserted and released on the second edge"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
lef   = "build/kit/lef/fakeram_256x128.lef"
lib   = { slow = "build/kit/lib/SS/fakeram_256x128.lib", typical = "build/kit/lib/TT/fakeram_256x128.lib", fast = "build/kit/lib/FF/fakeram_256x128.lib" }
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
lef   = "build/kit/lef/fakeram7_256x32.lef"
lib   = { slow = "build/kit/lib/SS/fakeram7_256x32.lib", typical = "build/kit/lib/TT/fakeram7_256x32.lib", fast = "build/kit/lib/FF/fakeram7_256x32.lib" }
model = ["sim/fakeram7_256x32.v"]

# power sources begin
# Flip-chip bumps of each rail every 50 um, VSS offset by half a pitch. The pitch is
# BUMP_PITCH of flow/settings.mk, a package assumption that the specification does not give.
# Each bump feeds the M9 straps of its net under a 16 um pad. Written by
# scripts/power_sources.py from the routed DEF; make routed-checks compares them.
[power]
sources.VDD = [
    ["M9", 27.810, 25.000],
    ["M9", 22.410, 25.000],
    ["M9", 17.010, 25.000],
    ["M9", 81.810, 25.000],
    ["M9", 76.410, 25.000],
    ["M9", 71.010, 25.000],
    ["M9", 130.410, 25.000],
    ["M9", 125.010, 25.000],
    ["M9", 119.610, 25.000],
    ["M9", 179.010, 25.000],
    ["M9", 173.610, 25.000],
    ["M9", 168.210, 25.000],
    ["M9", 27.810, 75.000],
    ["M9", 22.410, 75.000],
    ["M9", 17.010, 75.000],
    ["M9", 81.810, 75.000],
    ["M9", 76.410, 75.000],
    ["M9", 71.010, 75.000],
    ["M9", 130.410, 75.000],
    ["M9", 125.010, 75.000],
    ["M9", 119.610, 75.000],
    ["M9", 179.010, 75.000],
    ["M9", 173.610, 75.000],
    ["M9", 168.210, 75.000],
    ["M9", 27.810, 125.000],
    ["M9", 22.410, 125.000],
    ["M9", 17.010, 125.000],
    ["M9", 81.810, 125.000],
    ["M9", 76.410, 125.000],
    ["M9", 71.010, 125.000],
    ["M9", 130.410, 125.000],
    ["M9", 125.010, 125.000],
    ["M9", 119.610, 125.000],
    ["M9", 179.010, 125.000],
    ["M9", 173.610, 125.000],
    ["M9", 168.210, 125.000],
    ["M9", 27.810, 175.000],
    ["M9", 22.410, 175.000],
    ["M9", 17.010, 175.000],
    ["M9", 81.810, 175.000],
    ["M9", 76.410, 175.000],
    ["M9", 71.010, 175.000],
    ["M9", 130.410, 175.000],
    ["M9", 125.010, 175.000],
    ["M9", 119.610, 175.000],
    ["M9", 179.010, 175.000],
    ["M9", 173.610, 175.000],
    ["M9", 168.210, 175.000],
    ["M9", 27.810, 225.000],
    ["M9", 22.410, 225.000],
    ["M9", 17.010, 225.000],
    ["M9", 81.810, 225.000],
    ["M9", 76.410, 225.000],
    ["M9", 71.010, 225.000],
    ["M9", 130.410, 225.000],
    ["M9", 125.010, 225.000],
    ["M9", 119.610, 225.000],
    ["M9", 179.010, 225.000],
    ["M9", 173.610, 225.000],
    ["M9", 168.210, 225.000],
    ["M9", 27.810, 275.000],
    ["M9", 22.410, 275.000],
    ["M9", 17.010, 275.000],
    ["M9", 81.810, 275.000],
    ["M9", 76.410, 275.000],
    ["M9", 71.010, 275.000],
    ["M9", 130.410, 275.000],
    ["M9", 125.010, 275.000],
    ["M9", 119.610, 275.000],
    ["M9", 179.010, 275.000],
    ["M9", 173.610, 275.000],
    ["M9", 168.210, 275.000],
]
sources.VSS = [
    ["M9", 57.510, 50.000],
    ["M9", 52.110, 50.000],
    ["M9", 46.710, 50.000],
    ["M9", 106.110, 50.000],
    ["M9", 100.710, 50.000],
    ["M9", 95.310, 50.000],
    ["M9", 154.710, 50.000],
    ["M9", 149.310, 50.000],
    ["M9", 143.910, 50.000],
    ["M9", 57.510, 100.000],
    ["M9", 52.110, 100.000],
    ["M9", 46.710, 100.000],
    ["M9", 106.110, 100.000],
    ["M9", 100.710, 100.000],
    ["M9", 95.310, 100.000],
    ["M9", 154.710, 100.000],
    ["M9", 149.310, 100.000],
    ["M9", 143.910, 100.000],
    ["M9", 57.510, 150.000],
    ["M9", 52.110, 150.000],
    ["M9", 46.710, 150.000],
    ["M9", 106.110, 150.000],
    ["M9", 100.710, 150.000],
    ["M9", 95.310, 150.000],
    ["M9", 154.710, 150.000],
    ["M9", 149.310, 150.000],
    ["M9", 143.910, 150.000],
    ["M9", 57.510, 200.000],
    ["M9", 52.110, 200.000],
    ["M9", 46.710, 200.000],
    ["M9", 106.110, 200.000],
    ["M9", 100.710, 200.000],
    ["M9", 95.310, 200.000],
    ["M9", 154.710, 200.000],
    ["M9", 149.310, 200.000],
    ["M9", 143.910, 200.000],
    ["M9", 57.510, 250.000],
    ["M9", 52.110, 250.000],
    ["M9", 46.710, 250.000],
    ["M9", 106.110, 250.000],
    ["M9", 100.710, 250.000],
    ["M9", 95.310, 250.000],
    ["M9", 154.710, 250.000],
    ["M9", 149.310, 250.000],
    ["M9", 143.910, 250.000],
]
# power sources end
