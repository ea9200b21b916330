read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/corners.tcl

# clock port buffers
# Each lane clock and pclk enters through a buffer at its pin, which then drives the tree and the SRAM clock
# buffer. Without it the port net ran up to 40 um to the tree root and the lane's SRAM clock buffer. core_clk
# enters at its root clock gate, which the tree stage fixes under the pin.
set block [ord::get_db_block]
set db [ord::get_db]
set port_buffers {}
foreach port {rx_clk0 rx_clk1 rx_clk2 rx_clk3 pclk} {
  set port_net [[$block findBTerm $port] getNet]
  set root_net [odb::dbNet_create $block ${port}_root]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] ${port}_port_buffer]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $root_net
  dict set port_buffers $port $buffer
}

# scan port buffers
# The chains are joined only after placement, so their port buffers are made here and the stitching stage
# connects them. Each scan_out buffer keeps the port's tie cell on its input until then.
set scan_master [$db findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < 13} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {[$port getNet] eq "NULL"} {
    $port connect [odb::dbNet_create $block "scan_in\[$chain\]"]
  }
  set buffer [odb::dbInst_create $block $scan_master scan_in_buffer_$chain]
  [$buffer findITerm A] connect [$port getNet]
  [$buffer findITerm Y] connect [odb::dbNet_create $block scan_in_buffered_$chain]
  dict set port_buffers "scan_in\[$chain\]" $buffer

  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set tied_net [odb::dbNet_create $block scan_out_tied_$chain]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $tied_net
  }
  set buffer [odb::dbInst_create $block $scan_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $tied_net
  [$buffer findITerm Y] connect $port_net
  dict set port_buffers "scan_out\[$chain\]" $buffer
}

# signal port buffers
set chain_nets {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$bterm getName]]} {
    lappend chain_nets [get_nets [[$bterm getNet] getName]]
  }
}
set_dont_touch $chain_nets
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
unset_dont_touch $chain_nets
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "core_clk" || [dict exists $port_buffers $name]} {
    continue
  }
  # inputs that synthesis left without a load keep a bare net
  set iterms [[$bterm getNet] getITerms]
  if {![llength $iterms]} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {[llength $iterms] != 1 || ![string match BUF* [[$inst getMaster] getName]]} {
    error "port $name has no buffer of its own"
  }
  dict set port_buffers $name $inst
}

# port buffer placement
# Every port buffer is fixed in the free sites nearest its pin before global placement, so that the port net
# inside the block is a few microns long and the views' arcs and pin capacitances carry the buffer. The port
# nets are kept from repair, so that no hold or repair buffer comes between a pin and its port buffer.
# Repair may still resize a port buffer in place (scan_en's became a BUFx12 in one run), so each one is given
# the width of the widest buffer, and a fixed cell that grows never overlaps another.
set rows {}
set rows_at {}
set core_bottom [[$block getCoreArea] yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
  set box [$row getBBox]
  set entry [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth]]
  lappend rows $entry
  dict lappend rows_at [expr {([$box yMin] - $core_bottom) / $row_height}] $entry
}
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set first [expr {([$box yMin] - $core_bottom) / $row_height}]
  set last [expr {([$box yMax] - $core_bottom - 1) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    if {![dict exists $rows_at $index]} {
      continue
    }
    foreach entry [dict get $rows_at $index] {
      lassign $entry row x1 y1 x2 y2
      if {[$box xMin] < $x2 && [$box xMax] > $x1} {
        dict lappend taken $row [list [$box xMin] [$box xMax]]
      }
    }
  }
}

proc free_site {row x width} {
  global taken
  if {![dict exists $taken $row]} {
    return 1
  }
  foreach span [dict get $taken $row] {
    if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

set search [expr {20 * [$block getDefUnits]}]
set reserve 0
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[string match BUF* [$master getName]]} {
      set reserve [expr {max($reserve, [$master getWidth])}]
    }
  }
}
dict for {port buffer} $port_buffers {
  set box [[$block findBTerm $port] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set width [expr {max($reserve, [[$buffer getMaster] getWidth])}]
  set best ""
  foreach entry [lsort -integer -index 0 [lmap entry $rows {list [expr {abs(([lindex $entry 2] + [lindex $entry 4]) / 2 - $pin_y)}] $entry}]] {
    lassign $entry row_distance row_entry
    if {$best ne "" && $row_distance >= $best_distance} {
      break
    }
    lassign $row_entry row x1 y1 x2 y2 site
    if {$x2 - $x1 < $width} {
      continue
    }
    set start [expr {min(max($pin_x - $width / 2, $x1), $x2 - $width)}]
    set start [expr {$x1 + (($start - $x1) / $site) * $site}]
    for {set step 0} {$step * $site < $search} {incr step} {
      set found ""
      foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$x >= $x1 && $x + $width <= $x2 && [free_site $row $x $width]} {
          set found $x
          break
        }
      }
      if {$found ne ""} {
        set distance [expr {$row_distance + abs($found + $width / 2 - $pin_x)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $row $found $y1]
          set best_distance $distance
        }
        break
      }
    }
  }
  if {$best eq ""} {
    error "no free site near the pin of $port"
  }
  lassign $best row x y
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  [[$block findBTerm $port] getNet] setDoNotTouch 1
  dict lappend taken $row [list $x [expr {$x + $width}]]
}
puts "port buffers fixed at their pins: [dict size $port_buffers]"

# global placement
# nets are weighted by slack once, at 30% overflow. Each weighting runs a virtual repair that takes about 15
# minutes on this design, and the stock two took the stage past half an hour
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -timing_driven -routability_driven -density 0.60 -timing_driven_net_reweight_overflow 30

# fanout trees
# The timing-driven placer removes the synthesis buffers and leaves nets of up to 9,150 loads (scan_en and the
# wide enables and selects). Split by the fanout bound alone, they became chains of buffers up to 14 deep (run
# r3: 969 buffers on 571 nets, 484 ps short at SS). Each such net gets a buffer tree instead: the loads are cut
# into clusters of at most 28 across the longer side of their box, each cluster gets a buffer at its centre,
# and the buffers are clustered in turn until the driver sees at most 28 pins.
set max_loads 28
set tree_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set tree_buffers 0
set tree_nets {}

proc clusters {pins} {
  global max_loads
  if {[llength $pins] <= $max_loads} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
  set count [llength $sorted]
  set parts [expr {($count + $max_loads - 1) / $max_loads}]
  set cut [expr {int(round($count * ($parts / 2) / double($parts)))}]
  return [concat [clusters [lrange $sorted 0 [expr {$cut - 1}]]] [clusters [lrange $sorted $cut end]]]
}

proc pin_entry {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $iterm $x $y]
}

# clock nets stay for the tree stage: every net that a clock port reaches through buffers, inverters and gates
set clock_nets {}
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend pending [[$block findBTerm [get_full_name $source]] getNet]
  }
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [pin_entry $iterm]
    }
  }
  if {[llength $loads] + [llength [$net getBTerms]] <= 32 || [dict exists $clock_nets [$net getName]]} {
    continue
  }
  lappend tree_nets [list [$net getName] [llength $loads]]
  while {[llength $loads] > $max_loads} {
    set inputs {}
    foreach cluster [clusters $loads] {
      set buffer [odb::dbInst_create $block $tree_master fanout_tree_$tree_buffers]
      set cluster_net [odb::dbNet_create $block fanout_tree_net_$tree_buffers]
      incr tree_buffers
      set x [expr {round([tcl::mathop::+ {*}[lmap pin $cluster {lindex $pin 1}]] / double([llength $cluster]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap pin $cluster {lindex $pin 2}]] / double([llength $cluster]))}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $cluster_net
      foreach pin $cluster {
        [lindex $pin 0] disconnect
        [lindex $pin 0] connect $cluster_net
      }
      set input [$buffer findITerm A]
      $input connect $net
      lappend inputs [list $input $x $y]
    }
    set loads $inputs
  }
}
puts "fanout trees: $tree_buffers buffers on [llength $tree_nets] nets"
set report [open $::env(REPORTS_DIR)/3_place_fanout_trees.txt w]
foreach entry [lsort -integer -decreasing -index 1 $tree_nets] {
  puts $report [join $entry]
}
close $report

# electrical repair
# slew and capacitance are repaired with a margin, because the extracted layout came out 6% over the slew limit
# where the global routes had met it
# The fanout bound is the flow's own and not in the SDC: the routed layout of run r2 had one 123-load net on a
# BUFx5 whose far loads were 16% over the slew limit at SS, although the global-route estimate had met it
estimate_parasitics -placement
set_max_fanout 32 [current_design]
repair_design -slew_margin 15 -cap_margin 10
write_db $::env(OUTPUT_DB)

# placed timing
set report [open $::env(REPORTS_DIR)/3_place_timing.txt w]
foreach corner {slow fast} {
  set setup [sta::worst_slack -corner $corner -max]
  set total [sta::total_negative_slack -corner $corner -max]
  set hold [sta::worst_slack -corner $corner -min]
  puts $report [format "%s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $corner $setup $total $hold]
}
close $report
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/3_place_setup.txt
report_design_area
