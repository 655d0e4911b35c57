# rxa_top ECO

# Repair setup and hold left on the extracted routes, and reroute what moved
if {[worst_slack_of max] < 0 || [worst_slack_of min] < 0} {
  eco_begin
  repair_timing -setup
  repair_timing -hold -hold_margin 0.0
  eco_end
  extract_routed
} else {
  flow_log "ECO: routed timing is met, nothing to mend"
}
