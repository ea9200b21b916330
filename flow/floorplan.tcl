read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/corners.tcl

# outline
# the die is 1.6:1. Its height is set by the number of rows (538 rows, a 145.26 um core, for 54% of the
# final layout of run r9, built from the RTL of release 1.2) and a margin of 2.16 um,
# which is a whole number of rows and of M4 pitches, so a macro on a row edge also has its pins on M4 tracks
set site_width 0.054
set row_height 0.270
set margin 2.16
set rows 538
if {[info exists ::env(CORE_ROWS)]} {
  set rows $::env(CORE_ROWS)
}
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set core_width [expr {round((1.6 * $die_height - 2 * $margin) / $site_width) * $site_width}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# tracks
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# tie cells
# synthesis leaves one tie cell of each kind for the whole design, so each load gets its own before placement
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$pin
}

report_design_area
write_db $::env(OUTPUT_DB)
