# ----------------------------------------------------------------------------
# labeler_synth.tcl    labeler synthesized alone in the flow's steps
# ----------------------------------------------------------------------------
# Usage: [RTL_DIR=rtl] [OUT=build/labeler] yosys -c scripts/labeler_synth.tcl

yosys -import

set rtl_dir  [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set out_dir  [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/labeler"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set liberty  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
file mkdir $out_dir

# ============================================================================
# Sources
# ============================================================================

read_liberty -overwrite -setattr liberty_cell -lib $liberty
read_liberty -overwrite -setattr liberty_cell -unit_delay -wb -ignore_miss_func -ignore_buses $liberty

set sources {}
foreach name {centroider_pkg run_fifo label_pool labeler} {
  lappend sources $rtl_dir/$name.sv
}
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top labeler {*}$sources
setattr -unset init
hierarchy -check -top labeler
opt_clean -purge

# ============================================================================
# Coarse synthesis, as in flow/synth.tcl
# ============================================================================

synth -flatten -run :coarse
yosys proc
flatten
setattr -set keep 1 a:keep %ci1 %% c:* %i
synth -flatten -run coarse:fine
synth -top labeler -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

chformal -remove
delete t:\$print
renames -wire
opt -purge

# ============================================================================
# Clock gates and mapping
# ============================================================================

# The unit has no scan port, so the gates keep their scan enable tied low
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 3

set dont_use {-dont_use sg13g2_lgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_slgcp_1 -dont_use sg13g2_dfrbp_2}
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle

techmap -map $platform/cells_latch.v
dfflibmap -liberty $liberty {*}$dont_use
opt
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $liberty {*}$dont_use -constr $constraints -D 8333
splitnets
opt_clean -purge

hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# ============================================================================
# Netlist and statistics
# ============================================================================

tee -o $out_dir/stat.txt stat -liberty $liberty
write_verilog -nohex -nodec $out_dir/labeler.v
