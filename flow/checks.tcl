# Stage checks that stop the flow. Each fails with the list of offenders.

# Endpoints without a constraint, in every mode. A scan flop's data or scan input that the mode's
# case analysis deselects is no gap and is passed over, and so is an endpoint that a path delay
# bound (set_max_delay) times, as sign-off counts it. A fault listed in signoff/pending under
# flow_unconstrained_MODE is printed and does not stop the flow.
proc check_endpoints_constrained {} {
  set faults {}
  foreach mode {func shift capture} {
    set_mode $mode
    set text [with_output_to_variable report \
      {check_setup -unconstrained_endpoints -no_clock -verbose}]
    set deselected [expr {$mode eq "shift" ? "D" : "SCD"}]
    set open {}
    foreach line [split $report \n] {
      set pin [string trim $line]
      if {$pin eq "" || [string match "Warning:*" $pin]} {
        continue
      }
      set inst [[ord::get_db_block] findInst [file dirname $pin]]
      if {[file tail $pin] eq $deselected && $inst ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
        continue
      }
      if {[llength $open] < 100 && [bounded_by_path_delay $mode $pin]} {
        continue
      }
      lappend open $pin
    }
    if {[llength $open]} {
      set message "$mode: [llength $open] unconstrained endpoints, such as [lrange $open 0 4]"
      if {[pending_listed flow_unconstrained_$mode]} {
        puts "checks: open, listed in signoff/pending: $message"
      } else {
        puts "checks: $message"
        lappend faults $mode
      }
    }
  }
  set_mode func
  if {[llength $faults]} {
    error "checks: unclocked registers or unconstrained endpoints in [join $faults {, }]"
  }
}

# An endpoint is a register pin or an output port.
proc bounded_by_path_delay {mode pin} {
  set name [string map {[ \\[ ] \\]} $pin]
  set endpoint [get_ports -quiet $name]
  if {$endpoint eq ""} {
    set endpoint [get_pins $name]
  }
  set text [with_output_to_variable report \
    {report_checks -scenes ${mode}_slow -to $endpoint -path_delay max -format end}]
  return [regexp {max_delay} $report]
}

proc pending_listed {key} {
  if {![file exists signoff/pending]} {
    return 0
  }
  set file [open signoff/pending]
  set text [read $file]
  close $file
  return [regexp -line "^[string map {* \\*} $key]\\s" $text]
}

proc check_macros_legal {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {![$inst isPlaced] || ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "[$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "[$inst getName] lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "[$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "[$inst getName] overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] == 0} {
    lappend faults "no macro found"
  }
  if {[llength $faults]} {
    error "checks: [join $faults {; }]"
  }
}

# Every supply pin of every cell and macro is on its net, and each net's grid is one piece.
proc check_supplies_connected {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "checks: [llength $faults] supply pins unconnected, such as [lrange $faults 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
  }
}
