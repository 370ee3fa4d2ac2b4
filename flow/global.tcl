source [file join [file dirname [info script]] common.tcl]
load_design $build/swap/swap.odb

# global placement
# Buffers that synthesis chose before the cells had places go; repair builds them again from the
# places. The pins stay where the floorplan put them.
remove_buffers
global_placement -skip_io -density $place_density

source [file join [file dirname [info script]] stitch.tcl]

global_connect
check_constrained
write_stage global
write_verilog $build/global/$design.v
