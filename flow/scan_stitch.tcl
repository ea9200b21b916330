read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/unloaded.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# clock domains
# A flop belongs to the clock port that its CLK net reaches back through buffers, inverters and clock gates,
# so registers on the gated and the ungated core clock share one domain.
set roots {}
proc clock_root {net} {
  global roots
  set name [$net getName]
  if {[dict exists $roots $name]} {
    return [dict get $roots $name]
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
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

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "[$inst getName] has a clock that reaches no port"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst $x $y]
}
dict for {root flops} $domains {
  puts "domain $root: [llength $flops] scan flops"
}
if {[llength [dict keys $domains]] != 6} {
  error "expected six clock domains, found [dict keys $domains]"
}

# chain order
# A serpentine runs up one column of flops and down the next. With an even number of columns a chain starts
# and ends at the south edge, where the scan pins are.
proc serpentine {flops columns} {
  set sorted [lsort -integer -index 1 $flops]
  set count [llength $sorted]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    if {$column % 2} {
      lappend order {*}[lsort -integer -decreasing -index 2 [lrange $sorted $first $last]]
    } else {
      lappend order {*}[lsort -integer -index 2 [lrange $sorted $first $last]]
    }
  }
  return $order
}

# The core domain is cut into eight strips of equal flop count from west to east, one chain each.
set chains {}
set core_flops [lsort -integer -index 1 [dict get $domains core_clk]]
set count [llength $core_flops]
for {set strip 0} {$strip < 8} {incr strip} {
  set first [expr {$strip * $count / 8}]
  set last [expr {($strip + 1) * $count / 8 - 1}]
  lappend chains [list core_clk [serpentine [lrange $core_flops $first $last] 8]]
}
foreach root {rx_clk0 rx_clk1 rx_clk2 rx_clk3 pclk} {
  lappend chains [list $root [serpentine [dict get $domains $root] 2]]
}

# The last flop of a chain drives scan_out, so it must not be a synchronizer's first stage: the crossing
# check requires that stage to feed only the second one. The nearest other flop is moved to the end.
proc chain_end {order} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $order $index 0] getName]]} {
      break
    }
  }
  if {$index < $last} {
    set flop [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $flop
  }
  return $order
}

# stitching
# Every SDFH flop has only QN, so the data inverts at each stage of a chain. The port buffers of the chains
# were fixed beside their pins by the placement stage.
set record [open [file dirname $::env(OUTPUT_DB)]/scan_chains.txt w]
set vacated {}
set chain 0
foreach entry $chains {
  lassign $entry clock flops
  set order [chain_end $flops]

  # the chain starts at the buffer of its scan_in pin
  set buffer [$block findInst scan_in_buffer_$chain]
  if {$buffer eq "NULL"} {
    error "scan_in\[$chain\] has no port buffer"
  }
  set previous [[$buffer findITerm Y] getNet]
  puts $record "chain $chain $clock [llength $order]"
  foreach flop $order {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    lappend vacated [[$scan_input getNet] getName]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $record [string map {\\ {}} [$inst getName]]
  }

  # the last flop takes the place of the tie cell on the scan_out buffer
  set buffer [$block findInst scan_out_buffer_$chain]
  if {$buffer eq "NULL"} {
    error "scan_out\[$chain\] has no port buffer"
  }
  set input [$buffer findITerm A]
  lappend vacated [[$input getNet] getName]
  $input disconnect
  $input connect $previous

  puts "chain $chain on $clock: [llength $order] flops, ends at [[lindex $order end 0] getName]"
  incr chain
}
close $record
puts "unloaded: [remove_unloaded_drivers $block [lsort -unique $vacated]] cells removed"
check_unloaded_cells $block

# legalization
detailed_placement
check_placement

write_db $::env(OUTPUT_DB)
