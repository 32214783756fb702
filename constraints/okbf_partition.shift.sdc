# ============================================================================
# okbf_partition.shift.sdc  Partition constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# Every pin of the clock trees, at every corner (scripts/clock_path_slew.tcl)
set_max_transition 0.15 -clock_path [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every flop shifts, and the reset synchronizer is bypassed by the pin
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set data_inputs [get_ports {rst_n scan_mode scan_en scan_in[*] spec_* seed_* ctl_*}]
set outputs     [all_outputs]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 $outputs

# ----------------------------------------------------------------------------
# Top interface
# ----------------------------------------------------------------------------

# The functional budgets stand in shift too, the chains take the same wires
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 4.4 $data_inputs
set_input_delay  {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 4.4 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
