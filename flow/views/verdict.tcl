# Writes the faults under the report's rows and keeps a failed report
# under another name, so that make runs the check again.
proc close_report {report report_path faults} {
  foreach fault $faults {
    puts $report "FAULT $fault"
  }
  close $report
  puts [exec cat $report_path.tmp]
  if {[llength $faults] > 0} {
    file rename -force $report_path.tmp $report_path.failed
    exit 1
  }
  file rename -force $report_path.tmp $report_path
}
