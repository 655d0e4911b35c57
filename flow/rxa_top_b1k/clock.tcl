# rxa_top_b1k clock trees

# Build the trees as the top does. Its bank procedures find the four wrappers by
# their clock muxes as they find the sixteen.
source $::env(FLOW_DIR)/rxa_top/clock.tcl
