read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {text} {
  global failures
  incr failures
  puts "FAIL $text"
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# outline
set ratio [expr {double([$die dx]) / [$die dy]}]
puts [format "outline %.1f x %.1f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $ratio]
if {abs($ratio - 1.6) > 0.016} {
  fail [format "aspect ratio %.3f, target 1.6 within 1%%" $ratio]
}

# utilization of cells, taps and macros over the core
set used 0.0
set cells 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    incr cells
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
set limit [expr {[info exists ::env(CHECK_UTILIZATION)] ? $::env(CHECK_UTILIZATION) : 54.5}]
set floor [expr {[info exists ::env(CHECK_UTILIZATION_MIN)] ? $::env(CHECK_UTILIZATION_MIN) : 0.0}]
puts [format "utilization %.2f%% of %.0f um2 (%d cells, %d macros), range %.1f%% to %.1f%%" $utilization $core_area \
  $cells [llength $macros] $floor $limit]
if {$utilization > $limit} {
  fail [format "utilization %.2f%% over %.1f%%" $utilization $limit]
}
if {$utilization < $floor} {
  fail [format "utilization %.2f%% under %.1f%%" $utilization $floor]
}

# macros: count, orientation, flush with a core edge, lane buffers west in MY
if {[llength $macros] != 22} {
  fail "[llength $macros] macros, the plan has 22"
}
set tolerance [ord::microns_to_dbu 0.3]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MY}} {
    fail "$name is $orientation, only R0 and MY are allowed"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  set flush 0
  foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                    [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
    if {$gap >= 0 && $gap <= $tolerance} {
      set flush 1
    }
  }
  if {!$flush} {
    fail "$name is not flush with a core edge"
  }
  if {[string match "g_lane*u_lane_buffer*" $name]} {
    if {$orientation ne "MY" || [$box xMin] - [$core xMin] > $tolerance} {
      fail "lane buffer $name must be MY against the west core edge"
    }
  }
}

# keep-outs at the channel mouths
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
puts "soft blockages $soft"
if {$soft == 0} {
  fail "no soft blockage keeps a channel mouth free"
}

# pins by side
proc side_of {bterm} {
  global die
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
                      [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
  set best ""
  foreach {distance side} $distances {
    if {$best eq "" || $distance < $best_distance} {
      set best $side
      set best_distance $distance
    }
  }
  return $best
}

set rules {
  {lane* west} {rx_clk* west} {rx_rst_n* west}
  {m_axis_* east}
  {apb_* north} {pclk north} {presetn north} {core_clk north} {core_rst_n north}
  {scan_* south} {test_mode south}
}
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set expected ""
  foreach rule $rules {
    if {[string match [lindex $rule 0] $name]} {
      set expected [lindex $rule 1]
      break
    }
  }
  if {$expected eq ""} {
    fail "port $name has no side in the plan"
    continue
  }
  set side [side_of $bterm]
  if {$side ne $expected} {
    fail "port $name is on the $side side, the plan puts it $expected"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {M2 M3 M4 M5 M6 M7}} {
        fail "port $name is on $layer, outside M2 to M7"
      }
    }
  }
}
puts "ports checked $pins"

# port buffers
# Every port but core_clk drives or is driven by one buffer of its own, fixed beside its pin. core_clk enters at
# its root clock gate, which the tree stage fixes under the pin, so it is not held here.
set buffer_limit 5.0
set buffered 0
set unloaded 0
set farthest 0.0
set farthest_port "-"
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "core_clk"} {
    continue
  }
  set net [$bterm getNet]
  set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
  if {![llength $iterms] && [$bterm getIoType] eq "INPUT"} {
    incr unloaded
    continue
  }
  if {[llength $iterms] != 1} {
    fail "port $name reaches [llength $iterms] cell pins, not one buffer"
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    fail "port $name reaches [$inst getName], which is not a buffer"
    continue
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "port buffer [$inst getName] of $name is [$inst getPlacementStatus], not fixed"
  }
  set pin [$bterm getBBox]
  set cell [$inst getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set dx [expr {max([$cell xMin] - $x, $x - [$cell xMax], 0)}]
  set dy [expr {max([$cell yMin] - $y, $y - [$cell yMax], 0)}]
  set distance [um [expr {$dx + $dy}]]
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_port $name
  }
  if {$distance > $buffer_limit} {
    fail [format "port buffer %s of %s stands %.2f um from its pin, over %.1f" [$inst getName] $name $distance $buffer_limit]
  }
  incr buffered
}
puts [format "port buffers %d, farthest %.2f um from its pin (%s), inputs without a load %d" $buffered $farthest $farthest_port $unloaded]

# routing layers of the flow
set route_script [file join [file dirname [info script]] .. flow route.tcl]
if {[file exists $route_script]} {
  set text [read [open $route_script]]
  if {![regexp {set_routing_layers\s+-signal\s+M2-M7} $text]} {
    fail "flow/route.tcl does not route signals on M2 to M7"
  }
} else {
  fail "flow/route.tcl is missing"
}

# scan: every register is a scan flop
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match "SDF*" $master_name]} {
    incr scan
  } elseif {[string match "DFF*" $master_name] || [string match "DHL*" $master_name] || [string match "DLL*" $master_name]} {
    incr plain
  }
}
puts "scan flops $scan, other registers $plain"
if {$plain > 0} {
  fail "$plain registers are not scan flops"
}

# scan chains, once stitched
if {[info exists ::env(CHECK_CHAINS)] && [file exists $::env(CHECK_CHAINS)]} {
  # a line "chain N CLOCK LENGTH" opens each chain, then its flops follow one a line
  set chains 0
  set last {}
  set handle [open $::env(CHECK_CHAINS)]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[regexp {^chain\s+(\d+)\s} $line -> chain]} {
      incr chains
      dict set last $chain ""
    } elseif {$chains == 0} {
      fail "the chain file lists a flop before any chain"
    } else {
      dict set last $chain [string trim $line]
    }
  }
  close $handle
  dict for {chain flop} $last {
    if {$flop eq ""} {
      fail "chain $chain lists no flop"
    } elseif {[string match "*first_stage*" $flop]} {
      fail "chain $chain ends on a synchronizer's first stage"
    }
  }
  puts "scan chains $chains"
  if {$chains != 13} {
    fail "$chains scan chains, the plan has 13"
  }
}

if {$failures} {
  puts "FLOORPLAN FAIL: $failures items"
  exit 1
}
puts "FLOORPLAN PASS"
