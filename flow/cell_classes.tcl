set flow_dir [file dirname [file normalize [info script]]]
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
if {![info exists ::env(SDC_FILE)]} {
  set ::env(SDC_FILE) [file join $flow_dir .. constraints ipfb.sdc]
}
foreach name {CHECK_DB CHECK_SPEF CLASSES_DUMP} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
foreach name {CHECK_DB CHECK_SPEF} {
  if {![file readable $::env($name)]} {
    error "cannot read $::env($name)"
  }
}

# sign-off view, as the clock tree check loads it
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_db $::env(CHECK_DB)
source [file join $flow_dir corners.tcl]
set_propagated_clock [all_clocks]
read_spef -corner fast $::env(CHECK_SPEF)

set dump [open $::env(CLASSES_DUMP) w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# instances and their pins
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  puts $dump "I\t[$inst getName]\t[$master getName]\t[$master getType]\t$area\t$x\t$y"
  incr count
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    puts $dump "P\t[$inst getName]\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t[$net getName]"
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getSigType] ni {POWER GROUND}} {
    puts $dump "B\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
  }
}

# rising clock arrival at the fast corner
# The path tag names corner and clock; a pin reached by several clocks keeps its latest arrival.
sta::worst_slack_cmd max
set clock_pins [sta::all_registers -clock_pins]
foreach cell [get_cells -hierarchical -filter "ref_name=~fake*"] {
  lappend clock_pins {*}[get_pins -of_objects $cell -filter "lib_pin_name=~*clk"]
}
set arrivals 0
foreach pin [lsort -unique $clock_pins] {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ fast \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
      continue
    }
    set arrival [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set latest_clock $clock
    }
  }
  $paths finish
  if {$latest ne ""} {
    puts $dump "A\t[get_full_name $pin]\t$latest_clock\t$latest"
    incr arrivals
  }
}
puts $dump "END\t$count\t$arrivals"
close $dump
puts "cell_classes.tcl: $count instances, $arrivals clock pin arrivals"
