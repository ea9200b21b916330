set ::clock_tree_built 1
read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/unloaded.tcl
set_propagated_clock [all_clocks]

set reports $::env(REPORTS_DIR)
set final [file rootname $::env(OUTPUT_DB)]

# fill
# Only plain fillers go in after routing. The decap cells carry M1 shapes that can break spacing to the
# routed wires. Each gap takes the threshold flavour of its neighbours, so all three are offered.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement
global_connect
check_unloaded_cells [ord::get_db_block]

# final views
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $::env(OUTPUT_DB)
write_def $final.def
write_verilog -remove_cells [list {*}$fillers TAPCELL_ASAP7_75t_L] $final.v

# extracted timing
# Each corner reads its own copy of the parasitics, so the fast corner is not timed on the slow one's.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $final.spef
}

# port budgets
# The SDC picks its reference register for each budget by the arrivals that it sees when it is read, so it is
# read again on the extracted parasitics, as sign-off reads it. Read before them, it took another register on
# run r3 and gave setup at SS 3.1 ps below sign-off's.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set report [open $reports/6_final_timing.txt w]
foreach corner {slow fast} {
  set setup [sta::worst_slack -corner $corner -max]
  set total [sta::total_negative_slack -corner $corner -max]
  set hold [sta::worst_slack -corner $corner -min]
  set hold_total [sta::total_negative_slack -corner $corner -min]
  puts $report [format "%s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" \
    $corner $setup $total $hold $hold_total]
}
close $report
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1 > $reports/6_final_setup.txt
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1 > $reports/6_final_hold.txt
report_clock_skew -setup -digits 1 > $reports/6_final_clocks.txt
foreach corner {slow fast} {
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    report_clock_latency -clocks $clock -scenes $corner -digits 1 >> $reports/6_final_clocks.txt
  }
}
report_design_area
