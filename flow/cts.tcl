read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/corners.tcl

set block [ord::get_db_block]

# root gate
# The placer puts the root clock gate among its loads. It is moved under the core_clk pin and fixed there, so
# that the gated tree starts at the north centre.
set clock_pin [$block findBTerm core_clk]
set root_gate ""
foreach iterm [[$clock_pin getNet] getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    set root_gate [$iterm getInst]
  }
}
if {$root_gate eq ""} {
  error "no clock gate on core_clk"
}
set pin_box [$clock_pin getBBox]
set gate_width [[$root_gate getMaster] getWidth]
set gate_height [[$root_gate getMaster] getHeight]
set x [expr {([$pin_box xMin] + [$pin_box xMax] - $gate_width) / 2}]
set y [expr {[[$block getCoreArea] yMax] - $gate_height}]
$root_gate setPlacementStatus PLACED
$root_gate setLocation $x $y
detailed_placement
$root_gate setPlacementStatus FIRM
puts "root gate [$root_gate getName] at [$root_gate getLocation]"

# clock nets
# A net is a clock net when it reaches a clock port back through buffers, inverters and clock gates.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set roots {}
proc clock_root {net} {
  global roots clock_ports
  set name [$net getName]
  if {[dict exists $roots $name]} {
    return [dict get $roots $name]
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $clock_ports} {
      set root [$bterm getName]
    }
  }
  set driver [$net getFirstOutput]
  if {$root eq "" && $driver ne "NULL" && $driver ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input ""
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set input [$inst findITerm A]
    }
    if {$input ne ""} {
      set root [clock_root [$input getNet]]
    }
  }
  dict set roots $name $root
  return $root
}

# macro clock pins
# The tree builder puts every SRAM on a macro tree of its own, which clocked them far from their flops and
# blew up hold repair. Their clock pins come off the clock nets here and join the register tree afterwards.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [clock_root $net] eq ""} {
      continue
    }
    lappend macro_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "macro clock pins taken off: [llength $macro_pins]"

# clock tree
# Clock wires are timed on M5, which the tree uses, in place of the platform's 51 ohm/um average.
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# The tree builder looks for its dummy loads among RVT inverters that it cannot map to a master (CTS-0118),
# so the tree is balanced without them.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

# macro clock pins
# Each macro clock pin gets a buffer of its own beside the pin, fed from the leaf net of the nearest flop that
# hangs below the same clock net. Hung on the leaf net directly, the pin and its wire took the leaf's flops to
# 74 ps of slew at TT, over the 60 ps that sign-off allows.
set leaf_roots {}
proc tree_net {net} {
  global leaf_roots
  set name [$net getName]
  if {![dict exists $leaf_roots $name]} {
    set driver [$net getFirstOutput]
    set root $name
    # the walk stops below a clock port buffer, whose output net the macro pins were taken from
    if {$driver ne "NULL" && $driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]
        && ![string match *_port_buffer [[$driver getInst] getName]]} {
      set root [tree_net [[[$driver getInst] findITerm A] getNet]]
    }
    dict set leaf_roots $name $root
  }
  return [dict get $leaf_roots $name]
}
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    dict lappend flops [tree_net $net] [list $net {*}[$inst getLocation]]
  }
}
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set buffers 0
foreach entry $macro_pins {
  lassign $entry iterm original
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach flop [dict get $flops $original] {
    lassign $flop net flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }

  set macro [$iterm getInst]
  set macro_box [$macro getBBox]
  set buffer [odb::dbInst_create $block $clock_buffer macro_clock_buffer_$buffers]
  set buffer_width [[$buffer getMaster] getWidth]
  if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set buffer_x [expr {[$macro_box xMin] - 2500 - $buffer_width}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + 2500}]
  }
  set core [$block getCoreArea]
  set buffer_x [expr {min(max($buffer_x, [$core xMin]), [$core xMax] - $buffer_width)}]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  set pin_net [odb::dbNet_create $block macro_clock_$buffers]
  $pin_net setSigType CLOCK
  [$buffer findITerm A] connect $nearest
  [$buffer findITerm Y] connect $pin_net
  $iterm connect $pin_net
  incr buffers
}
detailed_placement

# port budgets
# The SDC measures the port budgets from the mean arrival of the built tree, so it is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# scan chains by clock leaf
source $::env(FLOW_DIR)/scan_restitch.tcl

# tree report
set reports $::env(REPORTS_DIR)
report_clock_skew -setup -digits 1 > $reports/4_cts_clocks.txt
foreach corner {slow fast} {
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    report_clock_latency -clocks $clock -scenes $corner -digits 1 >> $reports/4_cts_clocks.txt
  }
}

# timing repair
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
estimate_parasitics -placement

# reports
set report [open $reports/4_cts_timing.txt w]
foreach corner {slow fast} {
  set setup [sta::worst_slack -corner $corner -max]
  set total [sta::total_negative_slack -corner $corner -max]
  set hold [sta::worst_slack -corner $corner -min]
  set hold_total [sta::total_negative_slack -corner $corner -min]
  puts $report [format "%s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" \
    $corner $setup $total $hold $hold_total]
}
close $report
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1 > $reports/4_cts_setup.txt
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1 > $reports/4_cts_hold.txt
report_design_area

write_db $::env(OUTPUT_DB)
