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

# second hold round
# The global-route stage repairs hold to its 15 ps margin, but legalizing its 2,800 hold buffers and routing
# their nets again leaves a few endpoints short: on run r3, 15 endpoints and -9.6 ps at FF, at a scan_in port's
# first flop. One more round on the database as routed, with the same margins, mends them with a few buffers.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
estimate_parasitics -global_routing
timing_summary $reports/5_route_hold_before.txt

# scan inputs to 10 ps, as in the global-route stage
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
detailed_placement
if {[catch {global_route -end_incremental -congestion_report_file $reports/5_route_hold_congestion.rpt} message]} {
  write_db $failed_db
  error $message
}
estimate_parasitics -global_routing
timing_summary $reports/5_route_hold_after.txt
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1 > $reports/5_route_hold_paths.txt

write_db $::env(OUTPUT_DB)
