# rxa_top_b1k ECO

# Mend function and shift mode as the top does
source $::env(FLOW_DIR)/rxa_top/eco.tcl
