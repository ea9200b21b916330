set ::clock_tree_built 1
read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/corners.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set edits $::env(ECO_EDITS)
set tag [file rootname [file tail $edits]]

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

# parasitics
# The swap stage's extraction is read back, one copy a corner. Extracting here would rewrite the router's
# patch shapes, which the DEF and the GDS then lose. The SDC is read again on them, because it picks the
# reference register of each port budget by the arrivals that it sees.
set spef [file rootname $::env(INPUT_DB)].spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
timing_summary $reports/${tag}_before.txt

# state before the edits
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# edits
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
source $edits

# new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
  }
}
puts "eco: [dict size $changed] new or resized cells"

# legalization
# Every other cell is locked, so that only the new and resized cells move and the routed wires stay valid.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# nets to reroute
# The nets on a new or resized cell lose their wires, and so do the nets of every cell within 1 um of one. A
# new cell beside an old one can take its pin's access points, and the router then stops on that untouched
# net (DRT-1231) unless its wire is free to go too. Cells are found through a grid of 5 um bins.
set reach 1000
set bin 5000
set bins {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
      dict lappend bins $x,$y $inst
    }
  }
}
set near {}
foreach inst [dict values $changed] {
  set box [$inst getBBox]
  set x_low [expr {[$box xMin] - $reach}]
  set x_high [expr {[$box xMax] + $reach}]
  set y_low [expr {[$box yMin] - $reach}]
  set y_high [expr {[$box yMax] + $reach}]
  for {set x [expr {$x_low / $bin}]} {$x <= $x_high / $bin} {incr x} {
    for {set y [expr {$y_low / $bin}]} {$y <= $y_high / $bin} {incr y} {
      if {![dict exists $bins $x,$y]} {
        continue
      }
      foreach other [dict get $bins $x,$y] {
        set other_box [$other getBBox]
        if {[$other_box xMin] < $x_high && [$other_box xMax] > $x_low && [$other_box yMin] < $y_high \
          && [$other_box yMax] > $y_low} {
          dict set near [$other getName] $other
        }
      }
    }
  }
}
set nets {}
foreach inst [dict values $near] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets to reroute"
set record [open $reports/${tag}_nets.txt w]
puts $record [join [lsort [dict keys $nets]] \n]
close $record

# global and detailed route
# A pin can lose every access point to the wires kept around it, and the router then stops on it with
# DRT-1231 (run r7, the SE pin of u_apb_regs.core_request, 18 um from the nearest new cell and with none of
# its nets freed). The router's output is kept, the nets of the named pin's cell and of every cell within
# the reach lose their wires, and the router runs again.
global_route -end_incremental
set blocked {}
set all_freed 0
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/${tag}_drc.rpt -drc_report_iter_step 5 -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
  set found {}
  foreach {line pin} $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst ne "NULL" && [lsearch -exact $blocked $pin] < 0} {
      lappend found $inst
      lappend blocked $pin
    }
  }
  if {$all_freed} {
    write_db [file rootname $::env(OUTPUT_DB)]-failed.odb
    error $message
  }

  # After two retries, or on a failure that names no new pin, every signal wire goes and the router starts
  # again from the kept guides, since freeing one pin at a time need not converge.
  if {$attempt >= 3 || ![llength $found]} {
    set all_freed 1
    set freed 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
    puts "eco: route attempt $attempt stopped, all $freed routed nets freed"
    continue
  }
  set freed 0
  foreach inst $found {
    set box [$inst getBBox]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[[$other getMaster] isBlock] || [$other_box xMin] > [$box xMax] + $reach || [$other_box xMax] < [$box xMin] - $reach \
        || [$other_box yMin] > [$box yMax] + $reach || [$other_box yMax] < [$box yMin] - $reach} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr freed
        }
      }
    }
  }
  puts "eco: route attempt $attempt stopped on [llength $found] pins without access, $freed more nets freed"
}
if {![design_is_routed]} {
  write_db [file rootname $::env(OUTPUT_DB)]-failed.odb
  error "unrouted nets remain after the ECO"
}
if {[check_antennas -report_file $reports/${tag}_antennas.txt]} {
  write_db [file rootname $::env(OUTPUT_DB)]-failed.odb
  error "antenna violations after the ECO"
}
write_db $::env(OUTPUT_DB)

# extracted timing
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set out_spef [file rootname $::env(OUTPUT_DB)].spef
write_spef $out_spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
timing_summary $reports/${tag}_after.txt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/${tag}_hold_after.txt
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 > $reports/${tag}_setup_after.txt
report_design_area
