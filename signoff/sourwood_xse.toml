# ============================================================================
# sourwood_xse.toml : sign-off of the flat block at 900 MHz
# ============================================================================

include = "signoff/sourwood_xse.limits.toml"
design  = "design.json"

# axil_clk is clk divided by two outside the block, with rising edges aligned
related_clocks = [["clk", "axil_clk"]]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The SDC serves both speed grades and takes this configuration's from
# XSE_GRADE.
[[mode]]
name = "func"
sdc  = ["constraints/sourwood_xse.sdc"]
vars = { XSE_GRADE = "900mhz" }

[[mode]]
name = "shift"
sdc  = ["constraints/sourwood_xse.sdc"]
vars = { XSE_GRADE = "900mhz" }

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
# Flip-chip bumps of the gateway over the slice, each rail every 50 um with VSS offset by
# half a pitch in x and y, on 16-um pads, as the specification's power section gives them.
# The sites are centred on the die, so every point lies within 35 um of a bump of
# each rail. Each bump feeds the straps of its net across its pad, at 4 heights, because
# one point a bump on the thin M9 doubles the drop. Written by scripts/power_sources.py from
# the routed DEF, and compared by make routed-checks.
[power]
sources.VDD = [
    ["M9", 11.310, 3.195],
    ["M9", 11.310, 7.195],
    ["M9", 11.310, 11.195],
    ["M9", 5.910, 3.195],
    ["M9", 5.910, 7.195],
    ["M9", 5.910, 11.195],
    ["M9", 65.310, 3.195],
    ["M9", 65.310, 7.195],
    ["M9", 65.310, 11.195],
    ["M9", 59.910, 3.195],
    ["M9", 59.910, 7.195],
    ["M9", 59.910, 11.195],
    ["M9", 54.510, 3.195],
    ["M9", 54.510, 7.195],
    ["M9", 54.510, 11.195],
    ["M9", 113.910, 3.195],
    ["M9", 113.910, 7.195],
    ["M9", 113.910, 11.195],
    ["M9", 108.510, 3.195],
    ["M9", 108.510, 7.195],
    ["M9", 108.510, 11.195],
    ["M9", 103.110, 3.195],
    ["M9", 103.110, 7.195],
    ["M9", 103.110, 11.195],
    ["M9", 162.510, 3.195],
    ["M9", 162.510, 7.195],
    ["M9", 162.510, 11.195],
    ["M9", 157.110, 3.195],
    ["M9", 157.110, 7.195],
    ["M9", 157.110, 11.195],
    ["M9", 151.710, 3.195],
    ["M9", 151.710, 7.195],
    ["M9", 151.710, 11.195],
    ["M9", 11.310, 49.195],
    ["M9", 11.310, 53.195],
    ["M9", 11.310, 57.195],
    ["M9", 11.310, 61.195],
    ["M9", 5.910, 49.195],
    ["M9", 5.910, 53.195],
    ["M9", 5.910, 57.195],
    ["M9", 5.910, 61.195],
    ["M9", 65.310, 49.195],
    ["M9", 65.310, 53.195],
    ["M9", 65.310, 57.195],
    ["M9", 65.310, 61.195],
    ["M9", 59.910, 49.195],
    ["M9", 59.910, 53.195],
    ["M9", 59.910, 57.195],
    ["M9", 59.910, 61.195],
    ["M9", 54.510, 49.195],
    ["M9", 54.510, 53.195],
    ["M9", 54.510, 57.195],
    ["M9", 54.510, 61.195],
    ["M9", 113.910, 49.195],
    ["M9", 113.910, 53.195],
    ["M9", 113.910, 57.195],
    ["M9", 113.910, 61.195],
    ["M9", 108.510, 49.195],
    ["M9", 108.510, 53.195],
    ["M9", 108.510, 57.195],
    ["M9", 108.510, 61.195],
    ["M9", 103.110, 49.195],
    ["M9", 103.110, 53.195],
    ["M9", 103.110, 57.195],
    ["M9", 103.110, 61.195],
    ["M9", 162.510, 49.195],
    ["M9", 162.510, 53.195],
    ["M9", 162.510, 57.195],
    ["M9", 162.510, 61.195],
    ["M9", 157.110, 49.195],
    ["M9", 157.110, 53.195],
    ["M9", 157.110, 57.195],
    ["M9", 157.110, 61.195],
    ["M9", 151.710, 49.195],
    ["M9", 151.710, 53.195],
    ["M9", 151.710, 57.195],
    ["M9", 151.710, 61.195],
    ["M9", 11.310, 99.195],
    ["M9", 11.310, 103.195],
    ["M9", 11.310, 107.195],
    ["M9", 11.310, 111.195],
    ["M9", 5.910, 99.195],
    ["M9", 5.910, 103.195],
    ["M9", 5.910, 107.195],
    ["M9", 5.910, 111.195],
    ["M9", 65.310, 99.195],
    ["M9", 65.310, 103.195],
    ["M9", 65.310, 107.195],
    ["M9", 65.310, 111.195],
    ["M9", 59.910, 99.195],
    ["M9", 59.910, 103.195],
    ["M9", 59.910, 107.195],
    ["M9", 59.910, 111.195],
    ["M9", 54.510, 99.195],
    ["M9", 54.510, 103.195],
    ["M9", 54.510, 107.195],
    ["M9", 54.510, 111.195],
    ["M9", 113.910, 99.195],
    ["M9", 113.910, 103.195],
    ["M9", 113.910, 107.195],
    ["M9", 113.910, 111.195],
    ["M9", 108.510, 99.195],
    ["M9", 108.510, 103.195],
    ["M9", 108.510, 107.195],
    ["M9", 108.510, 111.195],
    ["M9", 103.110, 99.195],
    ["M9", 103.110, 103.195],
    ["M9", 103.110, 107.195],
    ["M9", 103.110, 111.195],
    ["M9", 162.510, 99.195],
    ["M9", 162.510, 103.195],
    ["M9", 162.510, 107.195],
    ["M9", 162.510, 111.195],
    ["M9", 157.110, 99.195],
    ["M9", 157.110, 103.195],
    ["M9", 157.110, 107.195],
    ["M9", 157.110, 111.195],
    ["M9", 151.710, 99.195],
    ["M9", 151.710, 103.195],
    ["M9", 151.710, 107.195],
    ["M9", 151.710, 111.195],
    ["M9", 11.310, 149.195],
    ["M9", 11.310, 153.195],
    ["M9", 11.310, 157.195],
    ["M9", 11.310, 161.195],
    ["M9", 5.910, 149.195],
    ["M9", 5.910, 153.195],
    ["M9", 5.910, 157.195],
    ["M9", 5.910, 161.195],
    ["M9", 65.310, 149.195],
    ["M9", 65.310, 153.195],
    ["M9", 65.310, 157.195],
    ["M9", 65.310, 161.195],
    ["M9", 59.910, 149.195],
    ["M9", 59.910, 153.195],
    ["M9", 59.910, 157.195],
    ["M9", 59.910, 161.195],
    ["M9", 54.510, 149.195],
    ["M9", 54.510, 153.195],
    ["M9", 54.510, 157.195],
    ["M9", 54.510, 161.195],
    ["M9", 113.910, 149.195],
    ["M9", 113.910, 153.195],
    ["M9", 113.910, 157.195],
    ["M9", 113.910, 161.195],
    ["M9", 108.510, 149.195],
    ["M9", 108.510, 153.195],
    ["M9", 108.510, 157.195],
    ["M9", 108.510, 161.195],
    ["M9", 103.110, 149.195],
    ["M9", 103.110, 153.195],
    ["M9", 103.110, 157.195],
    ["M9", 103.110, 161.195],
    ["M9", 162.510, 149.195],
    ["M9", 162.510, 153.195],
    ["M9", 162.510, 157.195],
    ["M9", 162.510, 161.195],
    ["M9", 157.110, 149.195],
    ["M9", 157.110, 153.195],
    ["M9", 157.110, 157.195],
    ["M9", 157.110, 161.195],
    ["M9", 151.710, 149.195],
    ["M9", 151.710, 153.195],
    ["M9", 151.710, 157.195],
    ["M9", 151.710, 161.195],
    ["M9", 11.310, 199.195],
    ["M9", 11.310, 203.195],
    ["M9", 11.310, 207.195],
    ["M9", 11.310, 211.195],
    ["M9", 5.910, 199.195],
    ["M9", 5.910, 203.195],
    ["M9", 5.910, 207.195],
    ["M9", 5.910, 211.195],
    ["M9", 65.310, 199.195],
    ["M9", 65.310, 203.195],
    ["M9", 65.310, 207.195],
    ["M9", 65.310, 211.195],
    ["M9", 59.910, 199.195],
    ["M9", 59.910, 203.195],
    ["M9", 59.910, 207.195],
    ["M9", 59.910, 211.195],
    ["M9", 54.510, 199.195],
    ["M9", 54.510, 203.195],
    ["M9", 54.510, 207.195],
    ["M9", 54.510, 211.195],
    ["M9", 113.910, 199.195],
    ["M9", 113.910, 203.195],
    ["M9", 113.910, 207.195],
    ["M9", 113.910, 211.195],
    ["M9", 108.510, 199.195],
    ["M9", 108.510, 203.195],
    ["M9", 108.510, 207.195],
    ["M9", 108.510, 211.195],
    ["M9", 103.110, 199.195],
    ["M9", 103.110, 203.195],
    ["M9", 103.110, 207.195],
    ["M9", 103.110, 211.195],
    ["M9", 162.510, 199.195],
    ["M9", 162.510, 203.195],
    ["M9", 162.510, 207.195],
    ["M9", 162.510, 211.195],
    ["M9", 157.110, 199.195],
    ["M9", 157.110, 203.195],
    ["M9", 157.110, 207.195],
    ["M9", 157.110, 211.195],
    ["M9", 151.710, 199.195],
    ["M9", 151.710, 203.195],
    ["M9", 151.710, 207.195],
    ["M9", 151.710, 211.195],
    ["M9", 11.310, 249.195],
    ["M9", 11.310, 253.195],
    ["M9", 11.310, 257.195],
    ["M9", 11.310, 261.195],
    ["M9", 5.910, 249.195],
    ["M9", 5.910, 253.195],
    ["M9", 5.910, 257.195],
    ["M9", 5.910, 261.195],
    ["M9", 65.310, 249.195],
    ["M9", 65.310, 253.195],
    ["M9", 65.310, 257.195],
    ["M9", 65.310, 261.195],
    ["M9", 59.910, 249.195],
    ["M9", 59.910, 253.195],
    ["M9", 59.910, 257.195],
    ["M9", 59.910, 261.195],
    ["M9", 54.510, 249.195],
    ["M9", 54.510, 253.195],
    ["M9", 54.510, 257.195],
    ["M9", 54.510, 261.195],
    ["M9", 113.910, 249.195],
    ["M9", 113.910, 253.195],
    ["M9", 113.910, 257.195],
    ["M9", 113.910, 261.195],
    ["M9", 108.510, 249.195],
    ["M9", 108.510, 253.195],
    ["M9", 108.510, 257.195],
    ["M9", 108.510, 261.195],
    ["M9", 103.110, 249.195],
    ["M9", 103.110, 253.195],
    ["M9", 103.110, 257.195],
    ["M9", 103.110, 261.195],
    ["M9", 162.510, 249.195],
    ["M9", 162.510, 253.195],
    ["M9", 162.510, 257.195],
    ["M9", 162.510, 261.195],
    ["M9", 157.110, 249.195],
    ["M9", 157.110, 253.195],
    ["M9", 157.110, 257.195],
    ["M9", 157.110, 261.195],
    ["M9", 151.710, 249.195],
    ["M9", 151.710, 253.195],
    ["M9", 151.710, 257.195],
    ["M9", 151.710, 261.195],
]
sources.VSS = [
    ["M9", 41.010, 24.195],
    ["M9", 41.010, 28.195],
    ["M9", 41.010, 32.195],
    ["M9", 41.010, 36.195],
    ["M9", 35.610, 24.195],
    ["M9", 35.610, 28.195],
    ["M9", 35.610, 32.195],
    ["M9", 35.610, 36.195],
    ["M9", 30.210, 24.195],
    ["M9", 30.210, 28.195],
    ["M9", 30.210, 32.195],
    ["M9", 30.210, 36.195],
    ["M9", 89.610, 24.195],
    ["M9", 89.610, 28.195],
    ["M9", 89.610, 32.195],
    ["M9", 89.610, 36.195],
    ["M9", 84.210, 24.195],
    ["M9", 84.210, 28.195],
    ["M9", 84.210, 32.195],
    ["M9", 84.210, 36.195],
    ["M9", 78.810, 24.195],
    ["M9", 78.810, 28.195],
    ["M9", 78.810, 32.195],
    ["M9", 78.810, 36.195],
    ["M9", 138.210, 24.195],
    ["M9", 138.210, 28.195],
    ["M9", 138.210, 32.195],
    ["M9", 138.210, 36.195],
    ["M9", 132.810, 24.195],
    ["M9", 132.810, 28.195],
    ["M9", 132.810, 32.195],
    ["M9", 132.810, 36.195],
    ["M9", 127.410, 24.195],
    ["M9", 127.410, 28.195],
    ["M9", 127.410, 32.195],
    ["M9", 127.410, 36.195],
    ["M9", 186.810, 24.195],
    ["M9", 186.810, 28.195],
    ["M9", 186.810, 32.195],
    ["M9", 186.810, 36.195],
    ["M9", 181.410, 24.195],
    ["M9", 181.410, 28.195],
    ["M9", 181.410, 32.195],
    ["M9", 181.410, 36.195],
    ["M9", 176.010, 24.195],
    ["M9", 176.010, 28.195],
    ["M9", 176.010, 32.195],
    ["M9", 176.010, 36.195],
    ["M9", 41.010, 74.195],
    ["M9", 41.010, 78.195],
    ["M9", 41.010, 82.195],
    ["M9", 41.010, 86.195],
    ["M9", 35.610, 74.195],
    ["M9", 35.610, 78.195],
    ["M9", 35.610, 82.195],
    ["M9", 35.610, 86.195],
    ["M9", 30.210, 74.195],
    ["M9", 30.210, 78.195],
    ["M9", 30.210, 82.195],
    ["M9", 30.210, 86.195],
    ["M9", 89.610, 74.195],
    ["M9", 89.610, 78.195],
    ["M9", 89.610, 82.195],
    ["M9", 89.610, 86.195],
    ["M9", 84.210, 74.195],
    ["M9", 84.210, 78.195],
    ["M9", 84.210, 82.195],
    ["M9", 84.210, 86.195],
    ["M9", 78.810, 74.195],
    ["M9", 78.810, 78.195],
    ["M9", 78.810, 82.195],
    ["M9", 78.810, 86.195],
    ["M9", 138.210, 74.195],
    ["M9", 138.210, 78.195],
    ["M9", 138.210, 82.195],
    ["M9", 138.210, 86.195],
    ["M9", 132.810, 74.195],
    ["M9", 132.810, 78.195],
    ["M9", 132.810, 82.195],
    ["M9", 132.810, 86.195],
    ["M9", 127.410, 74.195],
    ["M9", 127.410, 78.195],
    ["M9", 127.410, 82.195],
    ["M9", 127.410, 86.195],
    ["M9", 186.810, 74.195],
    ["M9", 186.810, 78.195],
    ["M9", 186.810, 82.195],
    ["M9", 186.810, 86.195],
    ["M9", 181.410, 74.195],
    ["M9", 181.410, 78.195],
    ["M9", 181.410, 82.195],
    ["M9", 181.410, 86.195],
    ["M9", 176.010, 74.195],
    ["M9", 176.010, 78.195],
    ["M9", 176.010, 82.195],
    ["M9", 176.010, 86.195],
    ["M9", 41.010, 124.195],
    ["M9", 41.010, 128.195],
    ["M9", 41.010, 132.195],
    ["M9", 41.010, 136.195],
    ["M9", 35.610, 124.195],
    ["M9", 35.610, 128.195],
    ["M9", 35.610, 132.195],
    ["M9", 35.610, 136.195],
    ["M9", 30.210, 124.195],
    ["M9", 30.210, 128.195],
    ["M9", 30.210, 132.195],
    ["M9", 30.210, 136.195],
    ["M9", 89.610, 124.195],
    ["M9", 89.610, 128.195],
    ["M9", 89.610, 132.195],
    ["M9", 89.610, 136.195],
    ["M9", 84.210, 124.195],
    ["M9", 84.210, 128.195],
    ["M9", 84.210, 132.195],
    ["M9", 84.210, 136.195],
    ["M9", 78.810, 124.195],
    ["M9", 78.810, 128.195],
    ["M9", 78.810, 132.195],
    ["M9", 78.810, 136.195],
    ["M9", 138.210, 124.195],
    ["M9", 138.210, 128.195],
    ["M9", 138.210, 132.195],
    ["M9", 138.210, 136.195],
    ["M9", 132.810, 124.195],
    ["M9", 132.810, 128.195],
    ["M9", 132.810, 132.195],
    ["M9", 132.810, 136.195],
    ["M9", 127.410, 124.195],
    ["M9", 127.410, 128.195],
    ["M9", 127.410, 132.195],
    ["M9", 127.410, 136.195],
    ["M9", 186.810, 124.195],
    ["M9", 186.810, 128.195],
    ["M9", 186.810, 132.195],
    ["M9", 186.810, 136.195],
    ["M9", 181.410, 124.195],
    ["M9", 181.410, 128.195],
    ["M9", 181.410, 132.195],
    ["M9", 181.410, 136.195],
    ["M9", 176.010, 124.195],
    ["M9", 176.010, 128.195],
    ["M9", 176.010, 132.195],
    ["M9", 176.010, 136.195],
    ["M9", 41.010, 174.195],
    ["M9", 41.010, 178.195],
    ["M9", 41.010, 182.195],
    ["M9", 41.010, 186.195],
    ["M9", 35.610, 174.195],
    ["M9", 35.610, 178.195],
    ["M9", 35.610, 182.195],
    ["M9", 35.610, 186.195],
    ["M9", 30.210, 174.195],
    ["M9", 30.210, 178.195],
    ["M9", 30.210, 182.195],
    ["M9", 30.210, 186.195],
    ["M9", 89.610, 174.195],
    ["M9", 89.610, 178.195],
    ["M9", 89.610, 182.195],
    ["M9", 89.610, 186.195],
    ["M9", 84.210, 174.195],
    ["M9", 84.210, 178.195],
    ["M9", 84.210, 182.195],
    ["M9", 84.210, 186.195],
    ["M9", 78.810, 174.195],
    ["M9", 78.810, 178.195],
    ["M9", 78.810, 182.195],
    ["M9", 78.810, 186.195],
    ["M9", 138.210, 174.195],
    ["M9", 138.210, 178.195],
    ["M9", 138.210, 182.195],
    ["M9", 138.210, 186.195],
    ["M9", 132.810, 174.195],
    ["M9", 132.810, 178.195],
    ["M9", 132.810, 182.195],
    ["M9", 132.810, 186.195],
    ["M9", 127.410, 174.195],
    ["M9", 127.410, 178.195],
    ["M9", 127.410, 182.195],
    ["M9", 127.410, 186.195],
    ["M9", 186.810, 174.195],
    ["M9", 186.810, 178.195],
    ["M9", 186.810, 182.195],
    ["M9", 186.810, 186.195],
    ["M9", 181.410, 174.195],
    ["M9", 181.410, 178.195],
    ["M9", 181.410, 182.195],
    ["M9", 181.410, 186.195],
    ["M9", 176.010, 174.195],
    ["M9", 176.010, 178.195],
    ["M9", 176.010, 182.195],
    ["M9", 176.010, 186.195],
    ["M9", 41.010, 224.195],
    ["M9", 41.010, 228.195],
    ["M9", 41.010, 232.195],
    ["M9", 41.010, 236.195],
    ["M9", 35.610, 224.195],
    ["M9", 35.610, 228.195],
    ["M9", 35.610, 232.195],
    ["M9", 35.610, 236.195],
    ["M9", 30.210, 224.195],
    ["M9", 30.210, 228.195],
    ["M9", 30.210, 232.195],
    ["M9", 30.210, 236.195],
    ["M9", 89.610, 224.195],
    ["M9", 89.610, 228.195],
    ["M9", 89.610, 232.195],
    ["M9", 89.610, 236.195],
    ["M9", 84.210, 224.195],
    ["M9", 84.210, 228.195],
    ["M9", 84.210, 232.195],
    ["M9", 84.210, 236.195],
    ["M9", 78.810, 224.195],
    ["M9", 78.810, 228.195],
    ["M9", 78.810, 232.195],
    ["M9", 78.810, 236.195],
    ["M9", 138.210, 224.195],
    ["M9", 138.210, 228.195],
    ["M9", 138.210, 232.195],
    ["M9", 138.210, 236.195],
    ["M9", 132.810, 224.195],
    ["M9", 132.810, 228.195],
    ["M9", 132.810, 232.195],
    ["M9", 132.810, 236.195],
    ["M9", 127.410, 224.195],
    ["M9", 127.410, 228.195],
    ["M9", 127.410, 232.195],
    ["M9", 127.410, 236.195],
    ["M9", 186.810, 224.195],
    ["M9", 186.810, 228.195],
    ["M9", 186.810, 232.195],
    ["M9", 186.810, 236.195],
    ["M9", 181.410, 224.195],
    ["M9", 181.410, 228.195],
    ["M9", 181.410, 232.195],
    ["M9", 181.410, 236.195],
    ["M9", 176.010, 224.195],
    ["M9", 176.010, 228.195],
    ["M9", 176.010, 232.195],
    ["M9", 176.010, 236.195],
    ["M9", 41.010, 274.195],
    ["M9", 41.010, 278.195],
    ["M9", 41.010, 282.195],
    ["M9", 35.610, 274.195],
    ["M9", 35.610, 278.195],
    ["M9", 35.610, 282.195],
    ["M9", 30.210, 274.195],
    ["M9", 30.210, 278.195],
    ["M9", 30.210, 282.195],
    ["M9", 89.610, 274.195],
    ["M9", 89.610, 278.195],
    ["M9", 89.610, 282.195],
    ["M9", 84.210, 274.195],
    ["M9", 84.210, 278.195],
    ["M9", 84.210, 282.195],
    ["M9", 78.810, 274.195],
    ["M9", 78.810, 278.195],
    ["M9", 78.810, 282.195],
    ["M9", 138.210, 274.195],
    ["M9", 138.210, 278.195],
    ["M9", 138.210, 282.195],
    ["M9", 132.810, 274.195],
    ["M9", 132.810, 278.195],
    ["M9", 132.810, 282.195],
    ["M9", 127.410, 274.195],
    ["M9", 127.410, 278.195],
    ["M9", 127.410, 282.195],
    ["M9", 186.810, 274.195],
    ["M9", 186.810, 278.195],
    ["M9", 186.810, 282.195],
    ["M9", 181.410, 274.195],
    ["M9", 181.410, 278.195],
    ["M9", 181.410, 282.195],
    ["M9", 176.010, 274.195],
    ["M9", 176.010, 278.195],
    ["M9", 176.010, 282.195],
]
# power sources end

# ----------------------------------------------------------------------------
# Targets of release 2.0 at 900 MHz
# ----------------------------------------------------------------------------
# The 900 MHz grade keeps release 1.4's bars on the 2.0 layout: setup no
# worse than release 1.0's, hold 13 ps, cell area with spare cells 11,600
# um2 and power 113.3 mW. Hold buffers, overflow, spare-cell reach, SLVT
# share and the 1.0 pins are held by the project's own scripts.
[[goal]]
figure = "setup_slack_ns"
min    = 0.0716

[[goal]]
figure = "hold_slack_ns"
min    = 0.013

[[goal]]
figure = "cell_area_um2"
max    = 11600

[[goal]]
figure = "power_mw"
max    = 113.3
