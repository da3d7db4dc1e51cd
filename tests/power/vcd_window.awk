/^VCD window / {
  if (NF != 14 || $3 != "start_ns" || $7 != "cycles" || $11 != "texels" || $13 != "errors") {
    print "unparsed line: " $0; bad++; next
  }
  windows++
  start = $4; end = $6; seen = $8; quads = $10; texels = $12; errors = $14
  next
}
/^ERROR|%Error|Assertion failed/ { print "bench: " $0; bad++ }
# The window must hold the cycles asked for, with texels delivered and no
# bench error.
END {
  if (windows != 1) { print "found " windows + 0 " window lines, expected 1"; bad++ }
  else {
    if (seen != cycles) { print "window held " seen " cycles, expected " cycles; bad++ }
    if (texels <= 0) { print "no texels delivered in the window"; bad++ }
    if (errors != 0) { print "bench counted " errors " errors"; bad++ }
  }
  if (bad > 0) { printf "POWER FAIL %s vcd unparsed or failing %d\n", level, bad; exit 1 }
  printf "POWER %s vcd start_ns %s end_ns %s cycles %d quads %d texels_per_cycle %.3f\n", level, start, end, seen, quads, texels / seen
}
