source flow/settings.tcl
set build $::env(BUILD)
set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

# ONE CORNER
# Each corner's timing views come from a session that holds only that corner's Liberty. With both
# loaded, the fast view took the slow corner's minimum periods, while its clock-to-output arcs stayed
# the fast corner's.
if {$corner eq "slow"} {
  set libraries [list $::env(KIT_LIB_SLOW) {*}$::env(KIT_MACRO_LIBS)]
} else {
  set libraries [list $::env(KIT_LIB_FAST) {*}$::env(KIT_MACRO_FAST)]
}
define_corners $corner
foreach lib $libraries {
  read_liberty -corner $corner $lib
}
read_db $build/$::env(ROUTED_STAGE).odb

# CONSTRAINTS
# The copies have no driving cell on the ports, which the model would count into every arc.
set ::clock_tree_built 1
foreach mode {func shift capture} {
  read_sdc -mode $mode $build/views/sdc/$mode.sdc
  define_scene ${mode}_$corner -mode $mode -liberty $libraries
}
read_spef $build/views/$design.spef

# TIMING VIEWS
foreach mode {func shift capture} {
  write_timing_model -scene ${mode}_$corner -library_name ${design}_${mode}_$corner \
    $build/views/${design}_${mode}_$corner.lib
}
