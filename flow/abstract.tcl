# Partition views for the top from the routed database: abstract LEF and one timing model per session

# One corner a session: with several loaded, every view gets the slow
# clock-to-output, which hides hold misses at the top.
set corner $::env(CORNER)
set corners [list $corner]
set reading_db 1
source flow/common/setup.tcl
source flow/common/checks.tcl
read_db $build_dir/6_final.odb

# The model must not count the clock port's driving cell into every arc.
set timing_model_view 1
# The SPEF is read again after the constraints, because OpenSTA times a load
# set after the parasitics wrongly until they are read once more.
set ::clock_tree_built 1
read_spef $build_dir/6_final.spef
read_constraints $sdc_files
read_spef $build_dir/6_final.spef

# The top balances its tree against the latency that the model carries.
set views $build_dir/views
write_timing_model -scene $corner -library_name ${level}_$corner $views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
