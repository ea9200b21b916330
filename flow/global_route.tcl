set ::clock_tree_built 1
read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/corners.tcl
set_propagated_clock [all_clocks]

set reports $::env(REPORTS_DIR)
set failed_db [file rootname $::env(OUTPUT_DB)]-failed.odb

proc timing_summary {file} {
  set report [open $file w]
  foreach corner {slow fast} {
    set setup [sta::worst_slack -corner $corner -max]
    set total [sta::total_negative_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    set hold_total [sta::total_negative_slack -corner $corner -min]
    puts $report [format "%s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" \
      $corner $setup $total $hold $hold_total]
  }
  close $report
}

# layers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# global route
# Congestion stops the stage. The database is kept beside the report for a look at the hot spots.
if {[catch {global_route -verbose -congestion_report_file $reports/5_route_congestion.rpt} message]} {
  write_db $failed_db
  error $message
}
estimate_parasitics -global_routing
timing_summary $reports/5_route_global_timing.txt

# repair at global route
# Setup repair is bounded here because every move reroutes its nets. The tree stage has done the bulk of it.
# The slew margin covers the 6% that extraction added in the first routed pass. That pass also lost up to
# 17 ps of hold at FF on eight scan inputs, but a 25 ps margin put 10,324 endpoints under repair, so the margin
# is 15 ps and the last few picoseconds are left to the ECO stage.
set_max_fanout 32 [current_design]
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -max_iterations 500

# hold margins
# Scan inputs are repaired to the tree stage's 10 ps and every other endpoint to 15 ps. The chains are ordered
# by clock leaf, so a scan hop launches and captures under one leaf buffer or goes from a later leaf to an
# earlier one, and routing the tree moves its skew little. At 15 ps, 1,725 of 9,150 scan inputs of run r6's
# tree took a buffer, at 10 ps 38. The false path is a repair setting of this session only, never in the SDC.
set scan_inputs {}
foreach pin [sta::all_registers -data_pins] {
  if {[[[sta::sta_to_db_pin $pin] getMTerm] getName] eq "SI"} {
    lappend scan_inputs $pin
  }
}
repair_timing -hold -hold_margin 10
set_false_path -hold -to $scan_inputs
repair_timing -hold -hold_margin 15
unset_path_exceptions -hold -to $scan_inputs
global_route -start_incremental
detailed_placement
if {[catch {global_route -end_incremental -congestion_report_file $reports/5_route_repair_congestion.rpt} message]} {
  write_db $failed_db
  error $message
}
estimate_parasitics -global_routing
timing_summary $reports/5_route_repaired_timing.txt

# antennas
# The ASAP7 technology LEF has no antenna rules and the library has no diode, so nothing can be repaired. The
# check stays to stop the stage if a rule ever appears.
if {[check_antennas -report_file $reports/5_route_antennas.txt]} {
  error "antenna violations with no diode cell to repair them"
}

write_db $::env(OUTPUT_DB)
