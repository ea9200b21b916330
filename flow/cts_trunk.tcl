read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/corners.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# root gate
# The placer puts the root clock gate among its loads. It is moved under the core_clk pin and fixed there, so
# that the trunk starts at the north centre.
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
set y [expr {[$core yMax] - $gate_height}]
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

# clock wires
# Clock wires are timed on M5, which the tree uses, in place of the platform's 51 ohm/um average.
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# trunk cells
proc clamp {value low high} {
  expr {max($low, min($high, $value))}
}
proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}
proc add_buffer {name master x y input output} {
  global block core
  set inst [odb::dbInst_create $block $master $name]
  set x [clamp [expr {int($x)}] [$core xMin] [expr {[$core xMax] - [$master getWidth]}]]
  set y [clamp [expr {int($y)}] [$core yMin] [expr {[$core yMax] - [$master getHeight]}]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# tap groups
# The gated sinks are split in halves of equal count across the longer side of their spread, four times, into
# 16 groups of about 550 sinks. Clock gates below the root gate count as sinks.
set gated_net [[$root_gate findITerm GCLK] getNet]
set sinks {}
foreach iterm [$gated_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set box [$iterm getBBox]
  lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc bisect {group depth} {
  if {$depth == 0} {
    return [list $group]
  }
  set xs [lmap sink $group {lindex $sink 1}]
  set ys [lmap sink $group {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $group]
  set half [expr {[llength $sorted] / 2}]
  concat [bisect [lrange $sorted 0 [expr {$half - 1}]] [expr {$depth - 1}]] \
    [bisect [lrange $sorted $half end] [expr {$depth - 1}]]
}
proc centroid {group} {
  set x 0.0
  set y 0.0
  foreach sink $group {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
}
set groups [bisect $sinks 4]

# trunk
# One buffer beside the gate drives the wire to the centroid of all sinks. Every branch below has a buffer of
# its own at its parent node: four towards the quadrants, then four from each quadrant node to its taps. A
# quadrant node placed short of its centroid shares the distance more evenly between the two wires, so the long
# wire from the centre comes in with less slew.
set pull 0.6
set trunk_master [$db findMaster BUFx24_ASAP7_75t_SL]
set gate_box [$root_gate getBBox]
set trunk_net [new_net core_gclk_trunk]
add_buffer core_gclk_trunk_buffer $trunk_master [$gate_box xMax] [$gate_box yMin] $gated_net $trunk_net
lassign [centroid $sinks] node_x node_y
set nodes [list [list $trunk_net $node_x $node_y 0 16]]
foreach {level size} {0 4 1 1} {
  set branches {}
  foreach node $nodes {
    lassign $node net node_x node_y first count
    for {set group $first} {$group < $first + $count} {incr group $size} {
      set members [concat {*}[lrange $groups $group [expr {$group + $size - 1}]]]
      lassign [centroid $members] branch_x branch_y
      set branch_x [expr {$node_x + $pull * ($branch_x - $node_x)}]
      set branch_y [expr {$node_y + $pull * ($branch_y - $node_y)}]
      set name core_gclk_trunk_${level}_$group
      set branch [new_net $name]
      add_buffer ${name}_buffer $trunk_master $node_x $node_y $net $branch
      lappend branches [list $branch $branch_x $branch_y $group $size]
    }
  }
  set nodes $branches
}

# taps
foreach node $nodes {
  lassign $node net node_x node_y group
  foreach sink [lindex $groups $group] {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# ungated branch
# The registers on the port net are moved behind a buffer beside the gate. The port then drives only the gate
# and that buffer, and the tree builder puts nothing ahead of the gate.
set port_net [$clock_pin getNet]
set ungated_net [new_net core_clk_ungated]
foreach iterm [$port_net getITerms] {
  if {[$iterm getInst] ne $root_gate} {
    $iterm disconnect
    $iterm connect $ungated_net
  }
}
set ungated_buffer [add_buffer core_clk_ungated_buffer [$db findMaster BUFx16f_ASAP7_75t_SL] \
  [expr {[$gate_box xMin] - 2000}] [$gate_box yMin] $port_net $ungated_net]

# trunk legalization
# The tree builder moves the driver of each clock net to the root of its tree, so the trunk is fixed once it
# is legal.
detailed_placement
foreach inst [$block getInsts] {
  if {[string match core_gclk_trunk* [$inst getName]] || [$inst getName] eq "core_clk_ungated_buffer"} {
    $inst setPlacementStatus FIRM
  }
}

# tree nets
# Every clock net that drives a register clock pin or a clock gate below the root gate gets a tree. The trunk
# nets drive only buffers, so they are left as they are.
set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
  dict set register_pins [sta::sta_to_db_pin $pin] $pin
}
set tree_nets {}
foreach net [$block getNets] {
  if {[clock_root $net] eq ""} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || $inst eq $root_gate} {
      continue
    }
    if {[dict exists $register_pins $iterm] || [string match ICG* [[$inst getMaster] getName]]} {
      lappend tree_nets [$net getName]
      break
    }
  }
}
puts "clock nets with a tree: [llength $tree_nets]"

# clock tree
# The tree builder looks for its dummy loads among RVT inverters that it cannot map to a master (CTS-0118),
# so the tree is balanced without them.
clock_tree_synthesis \
  -clk_nets $tree_nets \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list BUFx16f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

# macro clock pins
# Each macro clock pin gets a buffer of its own beside the pin, fed from the tree two levels above the leaf net
# of the nearest flop that hangs below the same clock net. Hung on the leaf net directly, the pin and its wire
# took the leaf's flops to 74 ps of slew at TT, over the 60 ps that sign-off allows. Fed from the leaf net
# through the buffer (run r3), an SRAM was clocked up to 48 ps after the flops that write it, and 1,939 of the
# 6,912 hold buffers led to SRAM inputs, while every SRAM path kept at least 150 ps of setup slack at SS. Two
# levels up, the buffer's own delay about matches the two tree stages that it skips.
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

  for {set level 0} {$level < 2} {incr level} {
    set driver [$nearest getFirstOutput]
    if {$driver in {"" NULL} || ![string match clkbuf_* [[$driver getInst] getName]]} {
      break
    }
    set nearest [[[$driver getInst] findITerm A] getNet]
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

# far sinks
# The tree builder's clusters can take one register far from its leaf buffer: in run r2 and on this tree, the
# first stage of the core reset synchronizer, placed by its port at the north edge, hung on a leaf in the west
# 103 um away and took 75.9 ps of slew at TT, over the 60 ps that sign-off allows. A register clock pin more
# than 50 um from its leaf buffer gets a buffer of its own beside the pin, fed from the same leaf net, so the
# long wire ends on that buffer's input and the pin sees only the short wire after it.
set far_limit 50000
set far_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set far_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    continue
  }
  set driver_box [$driver getBBox]
  set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
  set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
      lappend far_pins [list $iterm $net $x $y]
    }
  }
}
set far_count 0
foreach entry $far_pins {
  lassign $entry iterm net x y
  set pin_net [odb::dbNet_create $block far_clock_$far_count]
  $pin_net setSigType CLOCK
  $iterm disconnect
  add_buffer far_clock_buffer_$far_count $far_master [expr {$x - 1500}] $y $net $pin_net
  $iterm connect $pin_net
  puts "far sink [[$iterm getInst] getName] on [$net getName]: buffer far_clock_buffer_$far_count"
  incr far_count
}
puts "far sinks buffered: $far_count"
detailed_placement

# ungated delay
# The tree builder balances each net on its own, so the ungated registers come out more than 100 ps ahead of
# the gated ones. Buffers are added ahead of the ungated branch until its latest register arrives with the latest
# gated one at the slow corner. The gated arrivals grow faster than the ungated ones as the clock wires become
# more resistive, so they are aligned at the top and not at the middle.
proc registers_below {net} {
  global register_pins
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend pins {*}[registers_below [[$inst findITerm Y] getNet]]
    } elseif {[dict exists $register_pins $iterm]} {
      lappend pins [dict get $register_pins $iterm]
    }
  }
  return $pins
}
proc arrivals {pins} {
  sta::worst_slack_cmd max
  set values {}
  foreach pin $pins {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    set latest ""
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \S+ core_clk \^ \(clock prop\)} [$path tag]]} {
        set arrival [expr {1e12 * [$path arrival]}]
        if {$latest eq "" || $arrival > $latest} {
          set latest $arrival
        }
      }
    }
    $paths finish
    if {$latest ne ""} {
      lappend values $latest
    }
  }
  return [lsort -real $values]
}
set delay_master [$db findMaster BUFx4_ASAP7_75t_SL]
set delay_count 0
proc add_delay {} {
  global delay_count delay_master ungated_head root_gate
  set input [[$ungated_head findITerm A] getNet]
  set net [new_net core_clk_delay_$delay_count]
  set box [$root_gate getBBox]
  set x [expr {[$box xMin] - 4000 - 600 * $delay_count}]
  set inst [add_buffer core_clk_delay_${delay_count}_buffer $delay_master $x [$box yMin] $input $net]
  [$ungated_head findITerm A] disconnect
  [$ungated_head findITerm A] connect $net
  set ungated_head $inst
  incr delay_count
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [lindex [arrivals [registers_below $gated_net]] end]
set ungated_pins [registers_below $ungated_net]
set before [lindex [arrivals $ungated_pins] end]
set ungated_head $ungated_buffer
add_delay
estimate_parasitics -placement
set step [expr {[lindex [arrivals $ungated_pins] end] - $before}]
set count [expr {int(round(($target - $before) / $step))}]
while {$delay_count < $count} {
  add_delay
}
detailed_placement
puts [format "ungated branch: %d delay buffers of %.1f ps for %.1f ps" $delay_count $step [expr {$target - $before}]]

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
