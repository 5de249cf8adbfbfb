# LAYOUT
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_def $::env(POWER_DEF)

# CONNECTIVITY
# One line per instance (I), signal pin (P) and port (T). Supply pins are left out.
set block [ord::get_db_block]
set file [open $::env(POWER_NETS) w]
set instances 0
set pins 0

foreach inst [$block getInsts] {
  set name [$inst getName]
  puts $file "I\t$name\t[[$inst getMaster] getName]"
  incr instances
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $file "P\t$name\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t[$net getName]"
    incr pins
  }
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $file "T\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
}
close $file

puts "nets: $instances instances, $pins signal pins"
puts "NETS DONE"
