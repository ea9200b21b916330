set platform $::env(PLATFORM_DIR)
set out $::env(TOP_WORK_DIR)

# libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(TOP_LEF)
read_verilog $out/ipfb_top.v
link_design ipfb_top

# floorplan
# The block origin is a multiple of 0.432 um in x and 2.16 um in y, so that its pins stay on the M4 and M5
# tracks and its edges on the placement sites of the top.
set block [[ord::get_db_block] findInst u_ipfb]
set master [$block getMaster]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin_x 19.872
set margin_y 19.44
set block_width [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]
set die_width [expr {$block_width + 2 * $margin_x}]
set die_height [expr {$block_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 2.16 2.16 [expr {$die_width - 2.16}] [expr {$die_height - 2.16}]]
source $platform/openRoad/make_tracks.tcl

$block setOrient R0
$block setLocation [expr {round($margin_x * $dbu)}] [expr {round($margin_y * $dbu)}]
$block setPlacementStatus FIRM

# top cells beside their block pin
# Each register and clock buffer starts 1 um outside the block edge, level with the pin it connects to, and
# detailed placement moves it to the nearest free site.
set edge [$block getBBox]
set gap [expr {round(1.08 * $dbu)}]
set row [expr {round(0.27 * $dbu)}]
set placed 0
foreach iterm [$block getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach other [$net getITerms] {
    set cell [$other getInst]
    if {$cell eq $block} continue
    set width [[$cell getMaster] getWidth]
    set side [lindex [lsort -integer -index 1 [list \
      [list top [expr {[$edge yMax] - $y}]] [list bottom [expr {$y - [$edge yMin]}]] \
      [list left [expr {$x - [$edge xMin]}]] [list right [expr {[$edge xMax] - $x}]]]] 0 0]
    switch $side {
      top { set location [list [expr {$x - $width / 2}] [expr {[$edge yMax] + $gap}]] }
      bottom { set location [list [expr {$x - $width / 2}] [expr {[$edge yMin] - $gap - $row}]] }
      left { set location [list [expr {[$edge xMin] - $gap - $width}] [expr {$y - $row / 2}]] }
      right { set location [list [expr {[$edge xMax] + $gap}] [expr {$y - $row / 2}]] }
    }
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    incr placed
  }
}
set cells [llength [[ord::get_db_block] getInsts]]
if {$placed != $cells - 1} {
  puts "ERROR: $placed of [expr {$cells - 1}] top cells sit beside a block pin"
  exit 1
}
puts "top cells placed beside their pins: $placed"

# top ports on the die edge
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.5

detailed_placement
check_placement

# routes
# The top has no power grid. Only the signal and clock nets between the top cells, the block pins and the
# top ports are routed.
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set open {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
      [$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
puts "ROUTE violations [expr {$violations}] unrouted [llength $open]"
if {[llength $open]} {
  puts "ERROR: nets without routes: [lrange $open 0 9]"
}

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/ipfb_top.spef
write_db $out/ipfb_top.odb
write_verilog $out/ipfb_top_routed.v
