# GLOBAL-ROUTE OVERFLOW
# The router's last pass and every incremental pass after repair write a
# congestion report of the gcell edges still over capacity, and none where
# nothing is left. The numbered reports are snapshots of its earlier passes.
# The flow stops on any overflow, since detailed routing starts only from
# none.
set edges 0
set reports 0
foreach report [lsort [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt]] {
  if { [regexp {congestion-[0-9]+\.rpt$} $report] } {
    continue
  }
  set stream [open $report]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  puts "Overflow: $count gcell edges in [file tail $report]"
  incr edges $count
  incr reports
}
puts "Overflow: $edges gcell edges left by global routing, $reports congestion reports"

if { $edges > 0 } {
  error "global routing left overflow"
}
