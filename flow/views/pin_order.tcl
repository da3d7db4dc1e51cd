lassign $argv order_path pins_path edge report_path

# WRITTEN ORDER
# One port or bus a line, from the start of the edge. A bus stands for its
# bits from bit 0 up. Text after # is a comment.
set order_file [open $order_path]
set names {}
foreach line [split [read $order_file] \n] {
  set name [string trim [lindex [split $line #] 0]]
  if {$name ne ""} {
    lappend names $name
  }
}
close $order_file
if {[llength $names] == 0} {
  puts stderr "pin order: $order_path names no ports"
  exit 1
}

# PINS OF THE FINISHED LAYOUT
set pins_file [open $pins_path]
set ports {}
set placed {}
foreach line [split [read $pins_file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 4} {
    puts stderr "pin order: unreadable line in $pins_path: $line"
    exit 1
  }
  lassign $line pin_edge layer position name
  dict set ports $name 1
  if {$pin_edge eq $edge} {
    lappend placed $name
  }
}
close $pins_file

set expected {}
foreach name $names {
  if {[dict exists $ports $name]} {
    lappend expected $name
    continue
  }
  set bits {}
  for {set i 0} {[dict exists $ports "$name\[$i\]"]} {incr i} {
    lappend bits "$name\[$i\]"
  }
  if {[llength $bits] == 0} {
    puts stderr "pin order: $name in $order_path is no port of the layout"
    exit 1
  }
  lappend expected {*}$bits
}
if {[llength [lsort -unique $expected]] != [llength $expected]} {
  puts stderr "pin order: $order_path names a port twice"
  exit 1
}

# COMPARISON
set misses {}
set count [expr {max([llength $expected], [llength $placed])}]
for {set i 0} {$i < $count} {incr i} {
  set want [lindex $expected $i]
  set have [lindex $placed $i]
  if {$want ne $have} {
    lappend misses [format "slot %d: written %s, placed %s" $i \
      [expr {$want eq "" ? "nothing" : $want}] [expr {$have eq "" ? "nothing" : $have}]]
  }
}

set report [open $report_path.tmp w]
puts $report "$edge edge of $pins_path against $order_path"
puts $report "written [llength $expected] pins, placed [llength $placed], out of order [llength $misses]"
foreach miss [lrange $misses 0 19] {
  puts $report $miss
}
close $report
if {[llength $misses] > 0} {
  file rename -force $report_path.tmp $report_path.failed
  puts stderr [exec cat $report_path.failed]
  exit 1
}
file rename -force $report_path.tmp $report_path
puts "PIN ORDER $edge edge follows $order_path ([llength $expected] pins)"
