# Synthesis of harq_rx

yosys -import
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/harq_rx/setup.tcl
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports

# Kit views
set cell_libs [kit_liberty slow $vt_flavors]
set flop_libs [kit_liberty slow $flop_flavor]
set flop_lib [lsearch -inline -glob $flop_libs *SEQ*]
foreach lib [concat $cell_libs [macro_liberty]] {
  read_liberty -lib -overwrite $lib
}

# Elaborate
step "elaborating"
set design [read_design_json $::env(DESIGN_JSON)]
set files [dict get $design files]
set includes {}
foreach folder [dict get $design inc] {
  lappend includes -I $folder
}
# Elaborate on one thread: with several, the order in which objects are created varies from run to run, and the
# passes after flatten follow that order, so the netlist would not repeat
read_slang -D SYNTHESIS --threads 1 --keep-hierarchy --top $design_top {*}$includes {*}$files
setattr -unset init
hierarchy -check -top $design_top

# Name each flop bit after its register in its own module, before flattening merges the names with port names
# Arrays stay as the RTL writes them: without -nowiden memory_share packs small arrays into one wide word, and without
# -nordff memory_dff moves address flops into read ports, and neither register would then keep its RTL name.
memory -nomap -nowiden -nordff
memory_map
select -set registers {t:$dff} {t:$dffe} {t:$sdff} {t:$sdffe} {t:$sdffce} {t:$adff} {t:$adffe} {t:$aldff} {t:$aldffe} \
  {t:$dffsr} {t:$dffsre}
select -set register_wires @registers {%co:+[Q]} w:* %i
simplemap @registers
splitnets @register_wires
yosys rename -wire -suffix _reg {t:$_*FF*}
select -clear

# Sort the design by name after every splitnets. The pass adds its wires in the order of their addresses in memory,
# which varies from run to run, and the passes after it follow that order.
sort

# Keep the modules that the floorplan fences, flatten the rest
foreach module $synth_keep_modules {
  select -assert-min 1 $module
  setattr -mod -set keep_hierarchy 1 $module
}
flatten

# Generic synthesis
step "generic synthesis"
synth -top $design_top -flatten -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design_top -run fine: -noabc
opt -purge

# Name the flops of register arrays after their bits
splitnets
yosys rename -wire -suffix _reg t:*DFF*
sort

# Map flops
step "mapping flops to $flop_lib"
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Map logic for delay
step "mapping logic"
setundef -zero
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.9"
close $constraints
abc -script $flow_dir/abc_delay.script {*}$liberty_args {*}$dont_use_args -constr $build_dir/abc.constr -D $abc_period_ps
splitnets
sort
opt_clean -purge

# Tie constants, one cell a bit, so scan can take over the tied outputs
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped

# Report and write
tee -o $build_dir/reports/synth_stat.txt stat {*}$liberty_args -liberty $flop_lib
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
step "wrote $build_dir/1_synth.v"
