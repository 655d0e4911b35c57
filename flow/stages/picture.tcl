# Layout picture

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

# Read the placed DEF
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def [flow_env PICTURE_DEF]

# Draw cells, macros and pins without the supply grid over them
save_image -width [flow_env PICTURE_WIDTH 1600] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/Metal1 false} \
  -display_option {Misc/Instances/Names false} \
  [file normalize [flow_env PICTURE_FILE]]
