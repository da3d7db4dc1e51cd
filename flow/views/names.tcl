set_thread_count 4
read_db $::env(VIEW_DB)
set block [ord::get_db_block]

# PORT NAMES
# A net that carries a port's name but not the port's signal is renamed in
# the netlist and kept in the SPEF. Beside the netlist, the SPEF would then
# give that net's wires to the port's net.
set clashes {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    lappend clashes "net $name does not reach port $name, whose net is [[$bterm getNet] getName]"
  }
}
if {[llength $clashes] > 0} {
  puts [join $clashes \n]
  error "NAMES [llength $clashes] nets carry the name of a port they do not reach"
}
puts "NAMES [$block getName] every net with a port's name reaches that port"
