foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
define_corners slow fast
read_liberty -corner slow $::env(KIT_LIB_SLOW)
foreach lib $::env(KIT_MACRO_LIBS) {
  read_liberty -corner slow $lib
}
read_liberty -corner fast $::env(KIT_LIB_FAST)
foreach lib $::env(KIT_MACRO_FAST) {
  read_liberty -corner fast $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN)
read_spef $::env(CHECK_SPEF)

# The committed constraints build their clock references from the tree; the written ones need nothing.
set ::clock_tree_built 1
puts "reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
puts "read done"

# Worst slack of each corner, over all path groups
foreach corner {slow fast} {
  foreach side {max min} {
    with_output_to_variable text [list report_checks -scenes $corner -path_delay $side -format slack_only -digits 4]
    set worst ""
    foreach line [split $text \n] {
      if {[regexp {^\s*(\S+)\s+(-?[0-9]+\.[0-9]+)\s*$} $line -> group slack]} {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    if {$worst eq ""} {
      puts "Error: no slack at $corner $side in:\n$text"
      exit 1
    }
    puts "slack $corner $side $worst"
  }
}
