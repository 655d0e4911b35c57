# Place and route hooks

# Repair hold to the margin at the ends that miss it. Without
# -hold_missed_only laypnr also pads ends that already meet the margin: at
# the top's global route it took 653 buffers for 47 ends that missed.
proc repair_hold {margin args} {
  repair_timing -hold -hold_margin $margin -hold_missed_only {*}$args
}
