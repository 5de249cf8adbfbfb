# Prints one flow setting of the outline that OUTLINE names, for make: tclsh flow/setting.tcl KEY
source [file join [file dirname [info script]] settings.tcl]
set key [lindex $argv 0]
if {![info exists ::flow($key)]} {
  puts stderr "setting: no ::flow($key)"
  exit 1
}
puts $::flow($key)
