# Instance list of a database

read_db $::env(ECO_DATABASE)
set stream [open $::env(ECO_INSTANCES) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $stream "[$inst getName] [[$inst getMaster] getName]"
}
close $stream
puts "instances: [llength [[ord::get_db_block] getInsts]] written to $::env(ECO_INSTANCES)"
