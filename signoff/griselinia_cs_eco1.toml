# ============================================================================
# griselinia_cs_eco1.toml : sign-off configuration of release 1.4
# ============================================================================

include = "signoff/griselinia_cs_eco1.limits.toml"
design  = "build/eco1/src/design.json"

# The counters run is the longest gate-level simulation. Its accepted-slice
# carry, then a run of its own, took 42.4 min (2,546 s) for one start on the
# final netlist by hand beside the four starts of the gatesim check, which
# took 42.3 min each (2,536 to 2,541 s), and the whole gatesim check took
# 48.5 min. The malformed-slice carry adds 3% in cycles, so a time-out of
# 5 x 20 = 100 min is 2.3 times the slowest start and a busier machine still
# fits.
patience = 5

[files]
synth = "build/eco1/flow/synth/griselinia_cs.v"
def   = "build/eco1/flow/final/griselinia_cs.def"
gds   = "build/eco1/flow/final/griselinia_cs.gds"

# ----------------------------------------------------------------------------
# Frozen slot
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/final/griselinia_cs.def"
keep   = ["pins", "pin_order", "outline", "ports"]
layers = ["M8", "M9", "V8"]
reason = "release 1.4 drops into release 1.3's slot, with the same outline, signal pins and supply straps"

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
model = ["build/eco1/src/rtl/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["build/eco1/src/rtl/macros/fakeregfile_128x64.sv"]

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

# The abstract, timing models and spare map of the ECO layout. The GDS,
# netlist, SPEF and constraints are built and read back by make views-check.
[[rebuilt]]
committed = "views/eco1/griselinia_cs.lef"
built     = "build/eco1/flow/views/griselinia_cs.lef"

[[rebuilt]]
committed = "views/eco1/griselinia_cs_SS.lib"
built     = "build/eco1/flow/views/griselinia_cs_SS.lib"

[[rebuilt]]
committed = "views/eco1/griselinia_cs_FF.lib"
built     = "build/eco1/flow/views/griselinia_cs_FF.lib"

[[rebuilt]]
committed = "views/eco1/griselinia_cs_shift_SS.lib"
built     = "build/eco1/flow/views/griselinia_cs_shift_SS.lib"

[[rebuilt]]
committed = "views/eco1/griselinia_cs_shift_FF.lib"
built     = "build/eco1/flow/views/griselinia_cs_shift_FF.lib"

[[rebuilt]]
committed = "views/eco1/griselinia_cs_spares.csv"
built     = "build/eco1/flow/views/griselinia_cs_spares.csv"
