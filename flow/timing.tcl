# SCENES
# One scene for each mode and corner. Liberty files are named by corner in setup.tcl.
proc define_mode_scenes {} {
  read_modes
  foreach mode {func shift capture} {
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
    }
  }
  define_scene scan_enable_slow -mode scan_enable -liberty [corner_libraries slow]
}

proc corner_libraries {corner} {
  if {$corner eq "slow"} {
    return [list $::env(KIT_LIB_SLOW) {*}$::env(KIT_MACRO_LIBS)]
  }
  return [list $::env(KIT_LIB_FAST) {*}$::env(KIT_MACRO_FAST)]
}

# REPORTS
# Worst slack and the sum of negative slacks of one scene, in ns, from the timer's own reports.
proc scene_slacks {scene delay} {
  set text [with_output_to_variable report \
    {report_checks -scenes $scene -path_delay $delay -format end -group_path_count 1000000 \
       -endpoint_path_count 1 -slack_max 1e6}]
  set worst ""
  set total 0.0
  foreach line [split $report \n] {
    if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
  }
  if {$worst eq ""} {
    set worst none
  }
  return [list $worst $total]
}

# Worst setup and hold paths of every scene go to one file per stage, and a line per scene to its
# summary.
proc report_scenes {stage} {
  set file $::build/reports/${stage}_timing.rpt
  file delete $file
  set summary {}
  foreach scene [get_scenes *_*] {
    set name [get_name $scene]
    lassign [scene_slacks $name max] setup tns
    lassign [scene_slacks $name min] hold ths
    lappend summary [format "%-14s setup %8s  tns %10.2f  hold %8s  ths %10.2f" \
      $name $setup $tns $hold $ths]
    report_checks -scenes $name -path_delay max -group_path_count 3 -format full_clock_expanded >> $file
    report_checks -scenes $name -path_delay min -group_path_count 3 >> $file
  }
  set summary_file [open $::build/reports/${stage}_summary.txt w]
  foreach line $summary {
    puts "timing: $line"
    puts $summary_file $line
  }
  close $summary_file
  return $summary
}

# Setup repair behind the tree aims the outline's margin above zero. The released outline has none.
proc setup_margin_args {} {
  if {$::flow(setup_margin) > 0} {
    return [list -setup_margin $::flow(setup_margin)]
  }
  return {}
}
