# A last global route of the whole netlist after the repairs. The incremental updates keep the
# routes of every net that the repairs left alone, so they can't spread the nets round the new
# buffers, and they left single tracks of overflow where a full route leaves none.

# The markers and the report of the earlier routes go first, or this route's report would
# repeat them. The router writes no report when no edge is over, and an empty one then says so.
set category [[ord::get_db_block] findMarkerCategory "Global route"]
if {$category ne "NULL"} {
  odb::dbMarkerCategory_destroy $category
}
set report $::env(REPORTS_DIR)/congestion_final.rpt
file delete -force $report

global_route -congestion_iterations 30 -congestion_report_file $report -verbose
if {![file exists $report]} {
  close [open $report w]
}
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
