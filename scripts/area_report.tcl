# Instances, masters and connections of a routed database, for area_report.py

read_db $::env(AREA_ODB)
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  error "no block in $::env(AREA_ODB)"
}
set channel [open $::env(AREA_DUMP) w]
puts $channel "dbu\t[$block getDefUnits]"
puts $channel "top\t[$block getName]"

# every master of the libraries, for the scan twins of plain flops
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    puts $channel "master\t[$master getName]\t[$master getType]\t[$master getWidth]\t[$master getHeight]"
  }
}

foreach net [$block getNets] {
  puts $channel "net\t[$net getName]\t[$net getSigType]"
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
  puts $channel "port\t[$bterm getName]\t[$bterm getIoType]\t$net_name"
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  puts $channel "inst\t$name\t[[$inst getMaster] getName]\t[$inst getSourceType]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    puts $channel "pin\t$name\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t[$net getName]"
  }
}

puts $channel "end"
close $channel
