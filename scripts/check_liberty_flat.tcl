package require json

foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
if {$::env(CHECK_CORNER) eq "slow"} {
  set libraries [list $::env(KIT_LIB_SLOW) {*}$::env(KIT_MACRO_LIBS)]
} else {
  set libraries [list $::env(KIT_LIB_FAST) {*}$::env(KIT_MACRO_FAST)]
}
foreach lib $libraries {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

# PORTS AND CLOCKS
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [$clock sources] 0]}]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs [get_full_name $port]
  }
}
set inputs [lsort $inputs]
set outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]

# A port takes a zero delay for each clock that it has none for, so that every pair of port and clock
# has paths. The figures below do not depend on the delay's value.
foreach port $inputs {
  foreach clock $clocks {
    set_input_delay 0 -clock $clock -add_delay [get_ports $port]
  }
}
foreach port $outputs {
  foreach clock $clocks {
    set_output_delay 0 -clock $clock -add_delay [get_ports $port]
  }
}

proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

set out [open $::env(FLAT_FILE) w]
puts $out "# mode $::env(CHECK_MODE) corner $::env(CHECK_CORNER)"

# CHECKS AT THE INPUTS
# Setup is the data delay plus the register's setup time less the capture clock's early latency; hold
# is the late latency plus the hold time less the early data delay. Both carry the SDC's derates,
# which the model's checks include.
# An edge given at the port itself is not kept apart, so it is given at the pins that the port drives.
# Each figure is the largest over the port's endpoints, as the model takes it, and need not lie on the
# worst-slack path. The reset ports' max_delay ignores clock latency, so their slack ranks the endpoints
# without the latency that the figure subtracts.
proc input_figure {side args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set target [$end target_clk_edge]
    if {$target eq "NULL" || [$target transition] ne "^"} {
      continue
    }
    set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
    set latency [$end target_clk_delay]
    if {$side eq "max"} {
      set figure [expr {$delay + [$end margin] - $latency}]
    } else {
      set figure [expr {$latency + [$end margin] - $delay}]
    }
    if {$worst eq "" || $figure > [lindex $worst 0]} {
      set worst [list $figure [get_full_name [$end pin]]]
    }
  }
  return $worst
}

foreach port $inputs {
  set loads [get_pins -of_objects [get_nets $port] -filter "direction == input"]
  if {![llength $loads]} {
    puts $out "# $port drives no pin"
    continue
  }
  foreach clock $clocks {
    foreach edge {rise fall} {
      set launch [list -from [get_clocks $clock] -${edge}_through $loads -to [get_clocks $clock]]
      foreach {side kind} {max setup min hold} {
        set worst [input_figure $side {*}$launch]
        if {$worst ne ""} {
          puts $out "$kind $port $clock $edge [ns [lindex $worst 0]] [lindex $worst 1]"
        }
      }
    }
  }
}

# DELAYS
# The model's arcs and tree delays carry no derate, so that the chip's own derates apply to them once.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay

# Each figure is the latest (max) or earliest (min) arrival over the port's paths from the clock's rising
# edge, as the model takes it. It need not lie on the worst-slack path, since a max_delay bound or a
# falling launch edge ranks the paths by other figures than this arrival.
set path_limit 10000

proc output_figure {side args} {
  global path_limit
  with_output_to_variable text [list report_checks {*}$args -path_delay $side -format json \
    -group_path_count $path_limit -endpoint_path_count $path_limit]
  set start [string first "\{" $text]
  if {$start < 0} {
    return ""
  }
  set paths [dict get [json::json2dict [string range $text $start end]] checks]
  if {[llength $paths] >= $path_limit} {
    error "over $path_limit paths for $args"
  }
  set best ""
  foreach path $paths {
    if {[dict get $path source_clock_edge] ne "rise"} {
      continue
    }
    set arrival [dict get [lindex [dict get $path source_path] end] arrival]
    if {$best eq "" || ($side eq "max" && $arrival > [lindex $best 0]) || ($side eq "min" && $arrival < [lindex $best 0])} {
      set best [list $arrival [dict get $path startpoint]]
    }
  }
  return $best
}

foreach port $outputs {
  foreach clock $clocks {
    foreach edge {rise fall} {
      foreach {side kind} {max clock_to_output_max min clock_to_output_min} {
        set best [output_figure $side -from [get_clocks $clock] -${edge}_to [get_ports $port]]
        if {$best ne ""} {
          puts $out "$kind $port $clock $edge [ns [lindex $best 0]] [lindex $best 1]"
        }
      }
    }
  }
}

# CLOCK TREES
# Earliest and latest arrival over the clock's sinks, macros included
foreach clock $clocks {
  set port [get_full_name [lindex [[lindex [get_clocks $clock] 0] sources] 0]]
  with_output_to_variable text [list report_clock_latency -clock $clock -digits 4]
  set edge ""
  foreach line [split $text \n] {
    if {[regexp {^(rise|fall) -> } $line -> edge]} {
      continue
    }
    if {$edge ne "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $line -> early late]} {
      puts $out "insertion_min $port $clock $edge $early"
      puts $out "insertion_max $port $clock $edge $late"
      set edge ""
    }
  }
}
close $out
puts "flat figures: $::env(FLAT_FILE)"
