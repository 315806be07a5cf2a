# ==========================================================================
# rsj.toml: sign-off configuration of rsj
# ==========================================================================

include  = ["signoff/rsj.limits.toml", "signoff/rsj_bumps.toml", "signoff/rsj_faults.toml"]
design   = "design.json"
patience = 6

[files]
synth = "build/flow/results/asap7/rsj/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/rsj/eco/6_final.odb"
gds   = "build/flow/results/asap7/rsj/eco/6_final.gds"

# The ECO pass (make eco) changes the flow's routed database by threshold
# voltage only: the footprint changes of the recovery are made at global
# route, before the flow's one detailed route. Its logic, placement, pins
# and outline stay those of the routed database.
[frozen]
start  = "build/flow/results/asap7/rsj/base/5_route.odb"
keep   = ["logic", "placement", "pins", "outline"]
reason = "the ECO pass mends setup and hold on the routed database of the flow by threshold voltage alone"

# --------------------------------------------------------------------------
# Goals of the recovery pass (release 1.2)
# --------------------------------------------------------------------------

# 3% below release 1.1's sign-off figures (R12: 121.793 mW at the virus
# window, 14,374.4 um2 of cells), hold at FF with at least 1 ps in both
# modes, and setup at SS met. The locked limits hold besides.
[[goal]]
figure = "power_mw"
max    = 118.1

[[goal]]
figure = "cell_area_um2"
max    = 13943

[[goal]]
figure = "hold_slack_ns"
min    = 0.001

[[goal]]
figure = "setup_slack_ns"
min    = 0

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rsj_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rsj_shift.sdc"]

# --------------------------------------------------------------------------
# Scan port budgets
# --------------------------------------------------------------------------

# The specification budgets the scan ports only in shift mode. In the
# functional mode they keep their edge's budgets, so that no path is untimed.
[[timing.port]]
name      = ["scan_core_in*", "scan_core_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["scan_fabric_in*", "scan_fabric_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.8]
output_ns = [0.0, 0.8]

# --------------------------------------------------------------------------
# Register file macro
# --------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_core_in", "scan_core_out", "scan_fabric_in", "scan_fabric_out"]
stage  = "layout"
reason = "scan flops replace the registers after floorplan and are stitched into chains after global placement"

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["plane_down"]
reason = "plane status is asynchronous and enters one 2-flop synchronizer a bit"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and enters only its 2-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_bridge.request_toggle_q", "u_ahb_bridge.acknowledge_toggle_q"]
reason = "AHB request and acknowledge toggles, each into a 2-flop synchronizer"

# Synthesis merges the core domain's equal reset registers, and
# u_splitter.u_plane_select.rst_q is the one that it keeps.
[[crossing]]
scheme = "synchroniser"
from   = ["bridge_fabric_rst_q", "u_splitter.u_plane_select.rst_q"]
reason = "each domain's registered reset clears the other half of the AHB handshake through a 2-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_bridge.held_write_q", "u_ahb_bridge.held_address_q", "u_ahb_bridge.held_write_data_q",
          "u_ahb_bridge.held_error_q", "u_ahb_bridge.held_read_data_q"]
reason = "held request and response words, read only after the synchronized toggle shows them stable; a fabric reset alone leaves the request words and their toggle unchanged"

# --------------------------------------------------------------------------
# Structure
# --------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["hw0_strb[0]", "hw1_strb[0]", "hw2_strb[0]", "hw3_strb[0]"]
reason = "strobe 0 is set on every beat, since a beat carries at least one byte and bytes start at byte 0"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are handled alike, so only htrans[1] is read"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]",
          "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
          "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register field reaches above bit 14 (BEAT_LIMIT_N is the widest)"

[[allow]]
what   = "unread_input"
names  = ["pl0_rsp_hdr[27]", "pl0_rsp_hdr[28]", "pl0_rsp_hdr[29]", "pl0_rsp_hdr[30]", "pl0_rsp_hdr[31]",
          "pl1_rsp_hdr[27]", "pl1_rsp_hdr[28]", "pl1_rsp_hdr[29]", "pl1_rsp_hdr[30]", "pl1_rsp_hdr[31]",
          "pl2_rsp_hdr[27]", "pl2_rsp_hdr[28]", "pl2_rsp_hdr[29]", "pl2_rsp_hdr[30]", "pl2_rsp_hdr[31]",
          "pl3_rsp_hdr[27]", "pl3_rsp_hdr[28]", "pl3_rsp_hdr[29]", "pl3_rsp_hdr[30]", "pl3_rsp_hdr[31]"]
reason = "response header bits 31 to 27 are reserved and ignored"

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

# make views writes these under build/views from the database above, and
# make views-update copies them into views/.
[[rebuilt]]
committed = "views/rsj.lef"
built     = "build/views/rsj.lef"

[[rebuilt]]
committed = "views/rsj_SS.lib"
built     = "build/views/rsj_SS.lib"

[[rebuilt]]
committed = "views/rsj_TT.lib"
built     = "build/views/rsj_TT.lib"

[[rebuilt]]
committed = "views/rsj_FF.lib"
built     = "build/views/rsj_FF.lib"

[[rebuilt]]
committed = "views/rsj_SS_early.lib"
built     = "build/views/rsj_SS_early.lib"

[[rebuilt]]
committed = "views/rsj_TT_early.lib"
built     = "build/views/rsj_TT_early.lib"

[[rebuilt]]
committed = "views/rsj_FF_early.lib"
built     = "build/views/rsj_FF_early.lib"
