# =============================================================================
# image.tcl
# Layout picture of a stage from its DEF
# =============================================================================

read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Supply wires would hide the cells, so only the macros' outlines, the cells
# and the pins are drawn.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::fit

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
               [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
exit
