# ============================================================================
# griselinia_cs_3lane.toml : sign-off configuration of the three-lane derivative
# ============================================================================

include = "signoff/griselinia_cs_3lane.limits.toml"
design  = "build/3lane/src/design.json"

# As for release 1.4: the longest gate-level simulation takes about 44 min,
# and a time-out of 5 x 20 = 100 min leaves room on a busy machine.
patience = 5

# The reference is the derivative's own synthesis of its copy's RTL at
# 941 ps. The layout is a full-layer layout in a slot of its own.
[files]
synth = "build/3lane/flow/synth/griselinia_cs.v"
def   = "build/3lane/flow/final/griselinia_cs.def"
gds   = "build/3lane/flow/final/griselinia_cs.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["build/3lane/src/rtl/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["build/3lane/src/rtl/macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp*", "s_axil_rresp*"]
reason = "every register access is answered OKAY, as the interface datasheet states"

[[allow]]
what   = "unread_input"
names  = ["s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]",
          "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]",
          "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
          "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
          "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "no writable register field lies above bit 15, so the upper two data bytes and their strobes are read by nothing"

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

# The abstract, timing models and spare map of the derivative's layout. The GDS,
# netlist, SPEF and constraints are built and read back by make views-check.
[[rebuilt]]
committed = "views/3lane/griselinia_cs.lef"
built     = "build/3lane/flow/views/griselinia_cs.lef"

[[rebuilt]]
committed = "views/3lane/griselinia_cs_SS.lib"
built     = "build/3lane/flow/views/griselinia_cs_SS.lib"

[[rebuilt]]
committed = "views/3lane/griselinia_cs_FF.lib"
built     = "build/3lane/flow/views/griselinia_cs_FF.lib"

[[rebuilt]]
committed = "views/3lane/griselinia_cs_shift_SS.lib"
built     = "build/3lane/flow/views/griselinia_cs_shift_SS.lib"

[[rebuilt]]
committed = "views/3lane/griselinia_cs_shift_FF.lib"
built     = "build/3lane/flow/views/griselinia_cs_shift_FF.lib"

[[rebuilt]]
committed = "views/3lane/griselinia_cs_spares.csv"
built     = "build/3lane/flow/views/griselinia_cs_spares.csv"
