# clock pins at the end of long leaf wires
# The tree stage buffers a register more than 50 um from its leaf buffer, but a group of registers just inside
# that reach can still see a slow edge at the end of the extracted leaf wire (run r8, 70 ps at TT against the
# 60 ps that sign-off allows, on u_core_clock_control's ungated branch). The clock pins over 55 ps at SS on one
# leaf net get one buffer of their own at their centroid, ahead of hold repair, which then sees the new arrivals.
set clock_buffer [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0]
set slow_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > 55.0} {
    dict lappend slow_clock_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set count 0
foreach net_name [lsort [dict keys $slow_clock_pins]] {
  set pins [dict get $slow_clock_pins $net_name]
  set x_sum 0.0
  set y_sum 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  set x [expr {$x_sum / [llength $pins] / $dbu}]
  set y [expr {$y_sum / [llength $pins] / $dbu}]
  set name clock_slew_$count
  insert_buffer -buffer_cell $clock_buffer -load_pins $pins -buffer_name $name -net_name ${name}_net -location [list $x $y]
  puts [format "eco clock slew: %s, %d clock pins from %s at (%.1f, %.1f)" $name [llength $pins] $net_name $x $y]
  incr count
}
puts "eco clock slew: $count buffers"

# hold margin
# The block keeps 5 ps of hold at FF by sign-off's figure, because flat timing at the chip reads hold inside a
# block 4 to 6 ps worse than the block alone. Repair aims 3 ps higher, for the difference between this
# extraction and sign-off's.
set hold_margin 8.0
repair_timing -hold -hold_margin $hold_margin

# extraction again
# A hold buffer that repair backs out on its slew guard leaves the driver's net on the placement estimate and
# its extracted wire is lost. On run r6 that made the first stage of u_core_reset_sync 7 ps slower, and repair
# counted 14.7 ps of hold on read_data[18]/SI where sign-off found 4.6. The extraction is therefore read again,
# and the nets that repair made, which it does not hold, are timed without wire.
suppress_message STA 1651
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# hold buffers by hand
# Repair would offer the same buffer at an endpoint still under the margin and back it out again, so each such
# endpoint gets a buffer at its pin here, with the extraction read once more for the driver's net.
set hold_buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
for {set round 0} {$round < 3} {incr round} {
  # the paths go stale at the first insertion, so their endpoints are listed beforehand
  set short [lmap path_end [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
    -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {$path_end pin}]
  set count 0
  foreach pin $short {
    if {[llength [[sta::sta_to_db_net [get_nets -of_objects $pin]] getBTerms]] || [get_property $pin slack_max] < 50.0} {
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    # insert_buffer needs both names, and crashes without them
    set name hold_extracted_${round}_$count
    insert_buffer -buffer_cell $hold_buffer -load_pins $pin -buffer_name $name -net_name ${name}_net \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr count
  }
  puts "eco hold round $round: $count buffers by hand"
  if {$count == 0} {
    break
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
unsuppress_message STA 1651
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/${tag}_hold_repaired.txt
puts [format "eco: hold at fast %.1f ps on the extraction" [sta::worst_slack -corner fast -min]]
