source [file join [file dirname [info script]] common.tcl]
load_design $build/global/global.odb

# timing-driven placement
global_placement -timing_driven -incremental -density $place_density

# port buffers
# Every port that switches gets a buffer of its own, so that the outside sees one cell's pin.
estimate_parasitics -placement
buffer_ports -inputs -outputs

# spare cells
source [file join [file dirname [info script]] spares.tcl]
place_spares

# revision ties
source [file join [file dirname [info script]] revision.tcl]
place_revision_cells

# reset trees
# Repair had buffered each synchronized reset, one net of up to 1,400 loads across the die, as a
# chain of repeaters 34 deep. Each is built as a tree clustered by placement instead, sized and
# repeated by the repair of design rules, and then held for the rest of the flow.
source [file join [file dirname [info script]] reset_tree.tcl]
foreach {name pin} $reset_tree_roots {
  build_reset_tree $name $pin
}
estimate_parasitics -placement
repair_design_rules
foreach {name pin} $reset_tree_roots {
  hold_reset_tree $name $pin
}
repair_timing -setup -setup_margin $timing_repair_margin
global_connect

# cells that the layout avoids
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $avoided_cells $name]} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $avoided_cells $name]]
  }
}

# legal places
# A tie cell next to some cells breaks the rule on npc spacing, so it keeps a site free on each side.
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
report_revision_cells

# report
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $build/place/endpoints.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $build/place/paths.rpt
report_design_area

check_constrained
write_stage place
file rename -force $build/place/place.def $build/place/placed.def
write_verilog $build/place/$design.v
