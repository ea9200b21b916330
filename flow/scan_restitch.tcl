# chain order by clock leaf
# The chains keep the flops that the placement stage gave them, so domains, ports and lengths stay as they
# are. Within a chain the flops are ordered by their clock arrival at FF, latest first, so that a hop launches
# no earlier than it captures and needs no hold buffer. Arrivals are taken in bins, and within a bin the
# leaves follow each other along the chain's strip, which keeps the scan wires short.
set bin_width 6.0

proc fast_clock_arrival {pin} {
  set earliest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise min]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ fast \S+ \S+ \^ \(clock prop\)} [$path tag]]} {
      set arrival [expr {1e12 * [$path arrival]}]
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
    }
  }
  $paths finish
  return $earliest
}

proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return ""
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd min
set scan_clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  dict set scan_clock_pins [sta::sta_to_db_pin $pin] $pin
}

set block [ord::get_db_block]
source $::env(FLOW_DIR)/unloaded.tcl
set vacated {}
set record [open [file dirname $::env(OUTPUT_DB)]/scan_chains.txt w]
for {set chain 0} {$chain < 13} {incr chain} {

  # flops of the chain as stitched
  set input_buffer [$block findInst scan_in_buffer_$chain]
  set output_buffer [$block findInst scan_out_buffer_$chain]
  if {$input_buffer eq "NULL" || $output_buffer eq "NULL"} {
    error "scan chain $chain has no port buffers"
  }
  set net [[$input_buffer findITerm Y] getNet]
  set flops {}
  while {[set flop [scan_load $net]] ne ""} {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[[$output_buffer findITerm A] getNet] ne $net} {
    error "scan chain $chain does not end on scan_out\[$chain\]"
  }

  # leaves and their arrivals
  set leaves {}
  set latest ""
  foreach flop $flops {
    set clock_pin [$flop findITerm CLK]
    set arrival [fast_clock_arrival [dict get $scan_clock_pins $clock_pin]]
    if {$arrival eq ""} {
      error "[$flop getName] has no clock arrival at FF"
    }
    set leaf [[[$clock_pin getNet] getFirstOutput] getInst]
    lassign [$flop getLocation] x y
    dict lappend leaves [$leaf getName] [list $flop $x $y $arrival]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  set bins {}
  dict for {leaf members} $leaves {
    set top [tcl::mathfunc::max {*}[lmap member $members {lindex $member 3}]]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    set bin [expr {int(($latest - $top) / $bin_width)}]
    dict lappend bins $bin [list $y $members]
  }

  # order: bins from late to early, leaves and flops in a serpentine along the strip
  set order {}
  set direction -increasing
  foreach bin [lsort -integer [dict keys $bins]] {
    foreach group [lsort -real $direction -index 0 [dict get $bins $bin]] {
      foreach member [lsort -integer $direction -index 2 [lindex $group 1]] {
        lappend order [lindex $member 0]
      }
    }
    set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
  }

  # the chain must not end on a synchronizer's first stage
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $order $index] getName]]} {
      break
    }
  }
  set order [list {*}[lreplace $order $index $index] [lindex $order $index]]

  # stitching
  set previous [[$input_buffer findITerm Y] getNet]
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    lappend vacated [[$scan_input getNet] getName]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set output [$output_buffer findITerm A]
  lappend vacated [[$output getNet] getName]
  $output disconnect
  $output connect $previous

  puts $record "chain $chain [clock_root [[[lindex $order 0] findITerm CLK] getNet]] [llength $order]"
  foreach flop $order {
    puts $record [string map {\\ {}} [$flop getName]]
  }
  puts "chain $chain: [llength $order] flops under [dict size $leaves] leaves in [dict size $bins] bins"
}
close $record
puts "unloaded: [remove_unloaded_drivers $block [lsort -unique $vacated]] cells removed"
check_unloaded_cells $block

# the edits leave the placement parasitics stale, which repair refuses (EST-0104)
estimate_parasitics -placement
