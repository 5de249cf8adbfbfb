set design $::env(DESIGN)
set corner $::env(HANDOFF_CORNER)
set constraints $::env(HANDOFF_VIEW_SDC)
set out $::env(HANDOFF_MODELS)
set_thread_count 4

# ONE CORNER
# As for the flow's views, a session holds only this corner's Liberty.
if {$corner eq "slow"} {
  set libraries [list $::env(KIT_LIB_SLOW) {*}$::env(KIT_MACRO_LIBS)]
} else {
  set libraries [list $::env(KIT_LIB_FAST) {*}$::env(KIT_MACRO_FAST)]
}
define_corners $corner
foreach lib $libraries {
  read_liberty -corner $corner $lib
}
read_db $::env(HANDOFF_DB)

# BOTH GRADES
set ::clock_tree_built 1
foreach grade {standard fast} {
  set folder [expr {$grade eq "fast" ? "$constraints/fast" : $constraints}]
  foreach mode {func shift capture} {
    read_sdc -mode ${grade}_$mode $folder/$mode.sdc
    define_scene ${grade}_${mode}_$corner -mode ${grade}_$mode -liberty $libraries
  }
}
read_spef $::env(HANDOFF_SPEF)

# MODELS
# Written under the flow's library names, so that they compare line for line with the flow's views.
foreach grade {standard fast} {
  file mkdir $out/$grade
  foreach mode {func shift capture} {
    write_timing_model -scene ${grade}_${mode}_$corner -library_name ${design}_${mode}_$corner \
      $out/$grade/${design}_${mode}_$corner.lib
  }
}
puts "models written to $out"
