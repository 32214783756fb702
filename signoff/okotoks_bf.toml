# ============================================================================
# okotoks_bf.toml  Sign-off configuration of the top
# ============================================================================

include = "signoff/okotoks_bf.limits.toml"
design  = "designs/okotoks_bf.json"

# The top's ECO reads signoff's own extraction of the routed base layout
# (-D layout=base --only parasitics); sign-off reads the ECO's layout
[vars]
layout = "eco"

[files]
synth = "build/flow/okotoks_bf/synth/synth.v"
odb   = "build/flow/okotoks_bf/results/ihp-sg13g2/okotoks_bf/$layout/6_final.odb"
gds   = "build/flow/okotoks_bf/results/ihp-sg13g2/okotoks_bf/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/okotoks_bf.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/okotoks_bf.shift.sdc"]

# ----------------------------------------------------------------------------
# Memories and the hardened partition
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Inside each partition
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "okbf_partition"
lef  = "build/flow/okbf_partition/abstract/okbf_partition.lef"
gds  = "build/flow/okbf_partition/results/ihp-sg13g2/okbf_partition/eco/6_final.gds"
lib  = { slow = "build/flow/okbf_partition/abstract/okbf_partition_slow.lib", typical = "build/flow/okbf_partition/abstract/okbf_partition_typ.lib", fast = "build/flow/okbf_partition/abstract/okbf_partition_fast.lib" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name      = ["frame_ready"]
modes     = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name     = ["pix_ready"]
modes    = ["func"]
input_ns = [0.0, 3.3]

# Scan ports sit on the west edge with the frame input and take its budget,
# the reg_clk chain the register port's
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.0]

# In shift mode every port keeps its functional budget against the 40 ns clocks
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.0]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "synthesis gives every flop its scan twin with the scan input on its own output, and the chains are stitched after placement"

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["frame_data[29]", "frame_data[30]", "frame_data[31]"]
reason = "bits 31 to 29 of a frame word are unused and ignored by the frame input"

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address of 32-bit registers, and its two low bits are ignored"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# A handshake register keeps its RTL name but may take either module's prefix
# after flattening, from the port name that its net also carries

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset pin, asserted asynchronously and released through u_rst_sync_core"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
modes  = ["func"]
reason = "register port reset pin, asserted asynchronously and released through u_rst_sync_port"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_*.u_sync_req.d"]
reason = "register request level into clk through u_reg_core.u_sync_req; synthesis names the port side's xfer_req flop after the synchronizer's input net"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_*.xfer_ack"]
reason = "register acknowledge level into reg_clk through u_reg_port.u_sync_ack"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rst_sync_core.stage2"]
reason = "core reset state into reg_clk through u_reg_port.u_sync_core, so that a transfer cut by a core reset is finished on the register side"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_*.xfer_write", "u_reg_*.xfer_addr", "u_reg_*.xfer_wdata"]
reason = "transfer words have no reset and load only when a request is raised, so they are stable while the clk side's synchronized request is up, through a register port reset too"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_*.xfer_rdata"]
reason = "read data held stable while the synchronized acknowledge is up"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The top holds over 10,000 cells, so its drc runs the kit's main rules, as a
# release run does, without the extra ones. The partition's own runs apply
# the extra rules to every partition. Run R09 ran them on the top: four of
# the six extra decks ended clean, and the front-end and latch-up decks had
# not ended after two hours on one thread each (runs/r09_top_signoff.rst).
[decks]
extra_rules = false
