# full route after the repairs
# The repairs' incremental routes leave a few gcell edges in the FIFO strip over
# the adjusted capacity, where a full route with its congestion rounds has none.
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing
