# ============================================================================
# okbf_partition.toml  Sign-off configuration of the partition
# ============================================================================

include = "signoff/okbf_partition.limits.toml"
design  = "designs/okbf_partition.json"

# The partition's ECO reads signoff's own extraction of the routed base
# layout (-D layout=base --only parasitics); sign-off reads the ECO's layout
[vars]
layout = "eco"

[files]
synth = "build/flow/okbf_partition/synth/synth.v"
odb   = "build/flow/okbf_partition/results/ihp-sg13g2/okbf_partition/$layout/6_final.odb"
gds   = "build/flow/okbf_partition/results/ihp-sg13g2/okbf_partition/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/okbf_partition.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/okbf_partition.shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The top's memories, for the bench that tests the partition where it stands
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# One budget for all four instances: the top takes 4.4 ns of the period for
# its flop, wire, keep-out detour and repeaters, and every port has a flop
# beside its pin inside the partition
[[timing.port]]
name      = "*"
input_ns  = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "synthesis gives every flop its scan twin with the scan input on its own output, and the two chains are stitched after placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the partition's reset comes from the top's synchronizer, which the top bypasses in scan mode, so the partition itself needs no scan_mode; the pin keeps the test interface of the plan"
