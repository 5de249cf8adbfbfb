# SCENES
# One scene for each mode and corner. Liberty files are named by corner in setup.tcl.
proc define_mode_scenes {} {
  read_modes
  foreach mode {func shift capture} {
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
    }
  }
}

proc corner_libraries {corner} {
  if {$corner eq "slow"} {
    return [list $::env(KIT_LIB_SLOW) {*}$::env(KIT_MACRO_LIBS)]
  }
  return [list $::env(KIT_LIB_FAST) {*}$::env(KIT_MACRO_FAST)]
}

# REPORTS
proc slack_text {slack} {
  if {abs($slack) > 1e20} {
    return none
  }
  return [format %.3f $slack]
}

# Worst setup and hold paths and the totals of every scene, into one file per stage.
proc report_scenes {stage} {
  set file $::build/reports/${stage}_timing.rpt
  file delete $file
  set summary {}
  foreach scene [get_scenes *_*] {
    set name [get_name $scene]
    set_scene $name
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set tns [sta::total_negative_slack_cmd max]
    lappend summary [format "%-14s setup %8s  tns %10.3f  hold %8s" $name \
      [slack_text $setup] $tns [slack_text $hold]]
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded >> $file
    report_checks -path_delay min -group_path_count 3 >> $file
  }
  set summary_file [open $::build/reports/${stage}_summary.txt w]
  foreach line $summary {
    puts "timing: $line"
    puts $summary_file $line
  }
  close $summary_file
  return $summary
}
