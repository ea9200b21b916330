set ::clock_tree_built 1
read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/corners.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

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

# extracted parasitics
# Each corner reads its own copy, so that the fast corner is judged on its own parasitics.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(OUTPUT_DB)].spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# The SDC picks the reference register of each port budget by the arrivals that it sees, so it is read again
# on the extracted parasitics, and again once the clock is balanced.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
timing_summary $reports/5_eco_before.txt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/5_eco_hold_before.txt
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 > $reports/5_eco_setup_before.txt

# clock balance
# The ungated core_clk branch is levelled with the gated tree on the extracted layout first, since every data
# swap below depends on the clock arrivals (flow/clock_balance.tcl).
source $::env(FLOW_DIR)/clock_balance.tcl
set balance [open $reports/5_eco_clock_balance.txt w]
set swapped [balance_core_clock $balance]
close $balance
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
timing_summary $reports/5_eco_balanced.txt

# threshold swaps
# The ECO changes no wire. A cell on a failing path takes another threshold flavour of the same footprint,
# which has the same pins, so the routed database stays valid. A slower flavour adds hold delay and a faster
# one removes setup delay. A swap stands only while the other check through that cell keeps its margin.
set swap_margin 20.0
set swaps [open $reports/5_eco_swaps.txt w]
foreach {name target} $swapped {
  puts $swaps "clock $name $target"
}

proc flavour {master step} {
  set order {SL L R}
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt]} {
    return ""
  }
  set index [expr {[lsearch $order $vt] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return $stem[lindex $order $index]
}

proc path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port] || ![$pin is_driver] || [sta::is_clock $pin]} {
      continue
    }
    set inst [$pin instance]
    set net [[ord::get_db_block] findNet [get_full_name [$pin net]]]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {![regexp {^(SDF|DFF|ICG|DHL|DLL)} [get_name [$inst cell]]]} {
      lappend cells [get_full_name $inst]
    }
  }
  return [lreverse $cells]
}

proc swap_round {check corner step guard} {
  global swaps swap_margin
  set ends [find_timing_paths -path_delay $check -corner $corner -slack_max 0.0 -group_path_count 2000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  # the paths go stale at the first swap, so their cells are listed beforehand
  set paths [lmap path_end $ends {path_cells $path_end}]
  set done {}
  foreach cells $paths {
    foreach name $cells {
      if {[dict exists $done $name]} {
        continue
      }
      set inst [get_cells $name]
      set master [get_name [get_lib_cells -of_objects $inst]]
      set target [flavour $master $step]
      if {$target eq ""} {
        continue
      }
      set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
      if {[get_property $output $guard] < $swap_margin} {
        continue
      }
      replace_cell $inst [lindex [get_lib_cells */$target] 0]
      if {[get_property $output $guard] < $swap_margin} {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
        continue
      }
      puts $swaps "$check $name $master $target"
      lappend ::swapped $name $target
      dict set done $name 1
      break
    }
  }
  return [dict size $done]
}

foreach {check corner step guard} {min fast 1 slack_max max slow -1 slack_min} {
  for {set round 0} {$round < 10} {incr round} {
    set count [swap_round $check $corner $step $guard]
    puts "eco $check round $round: $count swaps"
    if {$count == 0} {
      break
    }
  }
}

# SRAM clock buffers
# A hold miss left at an SRAM input, whose path has only the slowest flavour left, is mended from the clock
# side: the buffer that the tree stage gave the SRAM's clock pin takes a faster flavour, so the SRAM captures
# earlier. The swap stands only if hold at FF improves and setup at SS keeps its worst slack or the swap guard.
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    return ""
  }
  return [$driver getInst]
}
set tried {}
for {set round 0} {$round < 10} {incr round} {
  set ends [find_timing_paths -path_delay min -corner fast -slack_max 0.0 -group_path_count 100 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set count 0
  foreach path_end $ends {
    set pin [$path_end pin]
    set macro [sta::sta_to_db_inst [$pin instance]]
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach iterm [$macro getITerms] {
      if {[$iterm getSigType] ne "CLOCK" && ![regexp {clk$} [[$iterm getMTerm] getName]]} {
        continue
      }
      set buffer [clock_driver $iterm]
      if {$buffer eq "" || [dict exists $tried [$buffer getName]]} {
        continue
      }
      dict set tried [$buffer getName] 1
      set name [$buffer getName]
      set inst [get_cells $name]
      set master [get_name [get_lib_cells -of_objects $inst]]
      set target [flavour $master -1]
      if {$target eq ""} {
        continue
      }
      set setup [sta::worst_slack -corner slow -max]
      set hold [sta::worst_slack -corner fast -min]
      replace_cell $inst [lindex [get_lib_cells */$target] 0]
      set next_setup [sta::worst_slack -corner slow -max]
      set next_hold [sta::worst_slack -corner fast -min]
      if {$next_hold > $hold && $next_setup >= min($setup, $swap_margin)} {
        puts $swaps "macro_clock $name $master $target"
        lappend swapped $name $target
        incr count
      } else {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
      }
    }
  }
  puts "eco macro clock round $round: $count swaps"
  if {$count == 0} {
    break
  }
}
close $swaps

timing_summary $reports/5_eco_after.txt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/5_eco_hold_after.txt
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 > $reports/5_eco_setup_after.txt

# routed database with the swaps
# Extraction rewrites the router's patch shapes, which the DEF and the GDS then lose. The swaps are therefore
# made again on an untouched copy of the routed database, and that copy is written.
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(INPUT_DB)
set routed_block [[$routed getChip] getBlock]
foreach {name target} $swapped {
  set inst [$routed_block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$routed_block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "swapped cell $name not found in the routed database"
  }
  $inst swapMaster [$routed findMaster $target]
}
odb::write_db $routed $::env(OUTPUT_DB)
