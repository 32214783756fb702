# ============================================================================
# synth.tcl  Yosys synthesis with scan flops and kept clock gates
# ============================================================================

yosys -import

set top       $::env(OKBF_TOP)
set out_dir   $::env(OKBF_OUT)
set period_ps $::env(OKBF_PERIOD_PS)
set flow_dir  [file dirname [info script]]
set cell_lib  $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries and sources
# ----------------------------------------------------------------------------

read_liberty -lib -overwrite $cell_lib
set sram_libs {}
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
               RM_IHPSG13_1P_64x64_c2_bm_bist  RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty -lib -overwrite $sram_dir/${macro}_slow_1p08V_125C.lib
  lappend sram_libs -liberty $sram_dir/${macro}_slow_1p08V_125C.lib
}

foreach file $::env(OKBF_FILES) {
  read_verilog -defer -I$::env(OKBF_INCLUDE) $file
}
hierarchy -check -top $top

# The hardened partition is linked at the top through its own abstract
if {[info exists ::env(OKBF_BLACKBOX)]} {
  foreach module $::env(OKBF_BLACKBOX) {
    blackbox $module
  }
}
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# ABC is left out here because its generic pass turns adders into ripple chains
synth -top $top -flatten -noabc -booth \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Flops take the names of the nets that they drive, which keeps the RTL name of
# most registers; one that feeds another module may take that module's port name
splitnets
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------------
# Flip-flops and logic mapping
# ----------------------------------------------------------------------------

# Only the plain reset flop is offered, every one of them becomes a scan flop below
set dont_use {}
foreach cell {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfbbp_1
              sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
              sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
              sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold} {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints

# The area script still maps for delay at the clock period, and meets timing
# here where the speed script does not. Its buffers are removed at the floorplan.
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cell_lib {*}$dont_use \
  -constr $out_dir/abc.constr -D $period_ps
splitnets
opt_clean -purge

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Each flop takes its scan twin with the scan input on its own output, the chains are stitched after placement
techmap -map $flow_dir/scan_map.v t:sg13g2_dfrbpq_1
foreach flop [tee -q -s result.string select -list t:sg13g2_sdfrbpq_1] {
  lassign [split $flop /] module name
  yosys cd $module
  yosys connect -port $name SCE scan_en
  yosys cd ..
}

# ----------------------------------------------------------------------------
# Ties and reports
# ----------------------------------------------------------------------------

hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean

tee -o $out_dir/synth_check.txt check
tee -o $out_dir/synth_stat.txt stat -liberty $cell_lib {*}$sram_libs
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
