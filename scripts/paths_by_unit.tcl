# Setup paths of one scene within a slack window, grouped by the units of their start and end
source flow/setup.tcl
source flow/timing.tcl
set stage $::env(STAGE)
set scene $::env(SCENE)
set window [expr {[info exists ::env(SLACK_WINDOW)] ? $::env(SLACK_WINDOW) : 0.3}]
read_stage $stage
if {![string match "*place*" $stage] && ![string match "*gpl*" $stage]} {
  set ::clock_tree_built 1
}
define_mode_scenes
set_wire_values
if {[string match "*route*" $stage] || [string match "*eco*" $stage]} {
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

proc unit_of {name} {
  regsub {^\\} $name {} name
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  return top
}

set paths [find_timing_paths -scenes $scene -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $window]
set count [dict create]
set worst [dict create]
set lines {}
foreach path $paths {
  set slack [get_property $path slack]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  set key "[unit_of $from] -> [unit_of $to]"
  dict incr count $key
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
    dict set worst $key $slack
  }
  lappend lines [format "%8.3f  %s -> %s" $slack $from $to]
}
puts "paths: $scene at $stage, [llength $paths] endpoints with setup slack under $window ns"
foreach key [lsort -command {apply {{a b} {
  upvar worst worst
  expr {[dict get $worst $a] < [dict get $worst $b] ? -1 : 1}
}}} [dict keys $count]] {
  puts [format "units: %-40s %5d endpoints, worst %7.3f ns" $key [dict get $count $key] [dict get $worst $key]]
}
foreach line [lrange [lsort -real -index 0 $lines] 0 59] {
  puts "path: $line"
}
