# stage_reports (flow/stage_reports.tcl) counts the rule misses with grep -c, which exits 1 on a report without
# one, so that a stage that meets every rule stops there (the mend's second pass, in its own estimate). The
# stages from the mend's second pass on count them in Tcl. stage_reports.tcl is an input of every stage from
# the clock tree on, and is left as it is until those stages run again.
proc count_violated {file} {
  set report [open $file]
  set count [regexp -all -line {VIOLATED} [read $report]]
  close $report
  return $count
}
set grep_count {[exec grep -c VIOLATED $results/${stage}_rules.rpt]}
if {[string first $grep_count [info body stage_reports]] < 0} {
  utl::error FLW 151 "stage_reports no longer counts its rule misses with grep"
}
proc stage_reports [info args stage_reports] \
  [string map [list $grep_count {[count_violated $results/${stage}_rules.rpt]}] [info body stage_reports]]
