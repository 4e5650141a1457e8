# Reads a detailed router's violation report with the flow's reader (flow/lib/violations.tcl) and
# prints the count and each violation. A report that the reader cannot parse stops it.
source flow/lib/violations.tcl
set report $::env(FAULT_REPORT)
set violations [violation_list $report]
puts "violations: [count_violations $report] counted, [llength $violations] read"
foreach violation $violations {
  puts "violation: $violation"
}
if {[count_violations $report] != [llength $violations]} {
  error "router report: counted and read violations differ"
}
if {[info exists ::env(EXPECT_VIOLATIONS)] && $::env(EXPECT_VIOLATIONS) ne "" &&
    [llength $violations] != $::env(EXPECT_VIOLATIONS)} {
  error "router report: [llength $violations] violations read, $::env(EXPECT_VIOLATIONS) expected"
}
