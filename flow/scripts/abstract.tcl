source flow/lib/kit.tcl
source flow/$::env(LEVEL)/setup.tcl
set out $::env(BUILD_DIR)
set view $::env(VIEW)
set_thread_count 4

read_db $out/place.odb

# PHYSICAL VIEW
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  exit
}

# TIMING VIEW
# One corner in this session, so the view gets that corner's own clock-to-output.
read_timing_views $view {}
read_sdc $out/abstract.sdc
source $rc_script
estimate_parasitics -placement
write_timing_model -library_name ${design}_$view -cell_name $design $out/${design}_$view.lib
