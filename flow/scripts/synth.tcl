yosys -import
source flow/lib/kit.tcl
source flow/$::env(LEVEL)/setup.tcl
set out $::env(BUILD_DIR)

# READ
set ss_libs [concat [stdcell_libs SS $vt_flavours] [memory_libs]]
foreach lib $ss_libs {
  read_liberty -lib -overwrite $lib
}
foreach file $rtl_files {
  read_verilog -defer $file
}
foreach file $blackbox_files {
  read_verilog -defer -lib $file
}
hierarchy -check -top $design

# PARTITION NAMES
# Partition instances keep their plain module name, the name of their LEF and Liberty views.
# Hierarchy derives a parameterized copy for each one that passes a parameter down.
set modules [split [string trim [tee -q -s result.string select -list-mod =*]] "\n"]
foreach partition $partitions {
  foreach module $modules {
    if {[string first "\$paramod\\$partition\\" $module] == 0} {
      yosys rename $module $partition
      chtype -map $module $partition
    }
  }
  foreach parameter $partition_parameters {
    setparam -unset $parameter t:$partition
  }
}

# GENERIC SYNTHESIS
synth -top $design -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# CLOCK GATES
# The test enable is tied low here and joined to scan_en by the scan step after the floorplan.
clockgate -pos ICGx2_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# REGISTER NAMES
splitnets
yosys rename -wire t:*DFF*

# FLOPS
set seq_lib [lsearch -inline -glob [stdcell_libs SS [lindex $synth_flavours 0]] *SEQ*]
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# LOGIC
setundef -zero
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
set liberty_args {}
foreach lib [stdcell_libs SS $synth_flavours] {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args -constr $constraints -D 1000

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# REPORTS
tee -o $out/synth_check.txt check -mapped
set stat_args {}
foreach lib $ss_libs {
  lappend stat_args -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$stat_args
write_verilog -noexpr -nohex -nodec $out/synth.v
