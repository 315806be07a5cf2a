# ==========================================================================
# rsj.toml: sign-off configuration of rsj
# ==========================================================================

include  = ["signoff/rsj.limits.toml", "signoff/rsj_bumps.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/rsj/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/rsj/base/6_final.odb"
gds   = "build/flow/results/asap7/rsj/base/6_final.gds"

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
scheme = "other"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["shift"]
reason = "in scan mode the reset ports bypass their synchronizers and are driven by the tester"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_bridge.request_toggle_q", "u_ahb_bridge.acknowledge_toggle_q"]
reason = "AHB request and acknowledge toggles, each into a 2-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.u_sync.sync_stage2", "u_fabric_reset.u_sync.sync_stage2"]
reason = "each domain's reset clears the other half of the AHB handshake through a 2-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_bridge.held_write_q", "u_ahb_bridge.held_address_q", "u_ahb_bridge.held_write_data_q",
          "u_ahb_bridge.held_error_q", "u_ahb_bridge.held_read_data_q"]
reason = "held request and response words, read only after the synchronized toggle shows them stable"
