# A last global route of the whole netlist after the repairs. The incremental updates keep the
# routes of every net that the repairs left alone, so they can't spread the nets round the new
# buffers, and they left single tracks of overflow where a full route leaves none.
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt \
  -verbose
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
