read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/corners.tcl

# port buffers
# every signal port gets a buffer of its own, which the placer puts beside the pin. The scan chain ports are
# held out and buffered by the stitching stage, because their nets are joined only there
set block [ord::get_db_block]
set chain_nets {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend chain_nets [get_nets [[$bterm getNet] getName]]
  }
}
set_dont_touch $chain_nets
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
unset_dont_touch $chain_nets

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
