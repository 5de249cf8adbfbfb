source flow/settings.tcl
source flow/scan.tcl
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

set failed {}
proc result {item ok text} {
  if {!$ok} {
    lappend ::failed $item
  }
  puts [format "%-4s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
}

# The chain walk names excluded flops through this proc, which the floorplan check also provides.
if {[info commands scan_excluded_name] eq ""} {
  proc scan_excluded_name {name} {
    return [scan_excluded $name]
  }
}
source scripts/check_chains.tcl

# CHAIN LENGTHS
# Kept for the shift simulation
set file [open $::env(CHAIN_FILE) w]
foreach entry [lsort -integer -index 0 $chains] {
  lassign $entry chain root length
  puts $file "$chain $length $root"
}
close $file
puts "chains: [llength $chains] written to $::env(CHAIN_FILE)"

if {[llength $failed] || [llength $chains] != $::flow(scan_chains)} {
  puts "CHECK FAIL: scan chains"
  exit 1
}
puts "CHECK PASS: scan chains"
exit 0
