# ============================================================================
# okotoks_bf.shift.sdc  Top constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 40.0  [get_ports clk]
create_clock -name reg_clk -period 40.0  [get_ports reg_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# Every pin of the clock trees, at every corner (scripts/clock_path_slew.tcl)
set_max_transition 0.15 -clock_path [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every flop shifts, and both resets are held off by the tester while the
# chains shift
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

set core_outside [at_mean_arrival clk]
set port_outside [at_mean_arrival reg_clk]

# ----------------------------------------------------------------------------
# Frame input, west edge
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_outside -max 3.3 [get_ports {frame_valid frame_data[*]}]
set_input_delay  {*}$core_outside -min 0.0 [get_ports {frame_valid frame_data[*]}]
set_output_delay {*}$core_outside -max 3.0 [get_ports frame_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports frame_ready]

# ----------------------------------------------------------------------------
# Pixel stream, east edge
# ----------------------------------------------------------------------------

set_output_delay {*}$core_outside -max 3.0 [get_ports {pix_valid pix_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {pix_valid pix_data[*]}]
set_input_delay  {*}$core_outside -max 3.3 [get_ports pix_ready]
set_input_delay  {*}$core_outside -min 0.0 [get_ports pix_ready]

# ----------------------------------------------------------------------------
# Register port, south edge
# ----------------------------------------------------------------------------

set_input_delay  {*}$port_outside -max 9.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$port_outside -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$port_outside -max 9.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$port_outside -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# ----------------------------------------------------------------------------
# Scan, west edge
# ----------------------------------------------------------------------------

# Chains 0 to 9 shift on clk and chain 10 on reg_clk
set_input_delay  {*}$core_outside -max 3.3 [get_ports {scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set_input_delay  {*}$core_outside -min 0.0 [get_ports {scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set_output_delay {*}$core_outside -max 3.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay  {*}$port_outside -max 9.0 [get_ports scan_in[10]]
set_input_delay  {*}$port_outside -min 0.0 [get_ports scan_in[10]]
set_output_delay {*}$port_outside -max 9.0 [get_ports scan_out[10]]
set_output_delay {*}$port_outside -min 0.0 [get_ports scan_out[10]]

# ----------------------------------------------------------------------------
# Register port handshake
# ----------------------------------------------------------------------------

# Request, acknowledge and the core reset state cross as levels through
# two-stage synchronizers, and the transfer words stay stable while those are
# up. No other path joins the two clocks. Each direction is bounded by one
# period of the capture clock, well inside the two cycles of its
# synchronizer, and has no hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
