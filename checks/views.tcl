set checks_dir [file dirname [file normalize [info script]]]
set tolerance 2.0
set corners {slow fast}

if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
set final_db $::env(CHECK_DB)
set views $::env(VIEWS_DIR)
set spef [file rootname $final_db].spef
if {[info exists ::env(CHECK_SPEF)]} {
  set spef $::env(CHECK_SPEF)
}
set scratch [file join [file dirname $final_db] .. checks]
if {[info exists ::env(CHECK_DIR)]} {
  set scratch $::env(CHECK_DIR)
}
file mkdir $scratch

# failures are listed after the tables
set failures {}
proc fail {text} {
  global failures
  lappend failures "FAIL $text"
}

proc unparsed {path number line} {
  fail "unparsed line $number of [file tail $path]: [string trim $line]"
}

proc range_text {values} {
  if {![llength $values]} {
    return "-"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  if {abs($high - $low) < 0.05} {
    return [format "%.1f" $low]
  }
  return [format "%.1f to %.1f" $low $high]
}

# files
# The netlist, SPEF and GDS are copies of the final files. The LEF, Liberty and SDC are written from the final
# database, so none of them may be older than it.
puts "Hand-off views in $views against $final_db"
puts [format "tolerance: insertion delay within %.1f ps of the layout, timed as the views are" $tolerance]
puts ""
puts [format "%-16s %12s %s" file bytes state]
set copies {final.gds final.v final.spef}
set written {ipfb.lef ipfb_slow.lib ipfb_fast.lib ipfb.sdc}
set present {}
foreach name [concat $written $copies] {
  set path [file join $views $name]
  if {![file exists $path]} {
    puts [format "%-16s %12s %s" $name - missing]
    fail "$name missing from $views"
    continue
  }
  set state ok
  if {$name in $copies} {
    set original [file join [file dirname $final_db] $name]
    if {![file exists $original]} {
      set state "no $original"
    } elseif {[catch {exec cmp -s $path $original}]} {
      set state "differs from $original"
    }
  } elseif {![file exists $final_db]} {
    set state "no $final_db"
  } elseif {[file mtime $path] < [file mtime $final_db]} {
    set state "older than the final database"
  }
  puts [format "%-16s %12d %s" $name [file size $path] $state]
  if {$state ne "ok"} {
    fail "$name: $state"
  }
  lappend present $name
}
if {![file exists $final_db]} {
  puts ""
  puts [join $failures \n]
  puts "VIEWS FAIL: [llength $failures] items"
  exit 1
}

# hand-off SDC
# The written SDC is read command by command in an interpreter of its own, which knows only the commands below.
set clocks {}
set uncertainty {}
set port_delays {}
set loads {}
set port_bounds {}
set drivers {}

proc object_names {kind args} {
  return [lmap name [concat {*}$args] {string cat $kind: $name}]
}

proc objects {value} {
  set found {}
  foreach item $value {
    if {[regexp {^(port|clock|pin|cell|lib_cell):(.*)$} $item -> kind name]} {
      lappend found [list $kind $name]
    } elseif {[llength $item] > 1 || [lindex $item 0] ne $item} {
      lappend found {*}[objects $item]
    } else {
      error "unknown object $item"
    }
  }
  return $found
}

proc sdc_options {arguments flags valued} {
  set options {}
  set positional {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in $flags} {
      dict set options $word 1
    } elseif {$word in $valued} {
      incr index
      dict set options $word [lindex $arguments $index]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      error "unknown option $word"
    } else {
      lappend positional $word
    }
  }
  return [list $options $positional]
}

proc sdc_create_clock {args} {
  global clocks
  lassign [sdc_options $args {} {-name -period -waveform}] options objects
  set ports [lmap object [objects $objects] {lindex $object 1}]
  dict set clocks [dict get $options -name] [list [dict get $options -period] $ports]
}

proc sdc_uncertainty {args} {
  global uncertainty
  lassign [sdc_options $args {-setup -hold} {}] options positional
  lassign $positional value clock
  foreach side {-setup -hold} {
    if {[dict exists $options $side]} {
      dict set uncertainty $clock $side $value
    }
  }
}

proc sdc_port_delay {direction args} {
  global port_delays
  lassign [sdc_options $args {-min -max -add_delay -rise -fall} {-clock -reference_pin}] options positional
  lassign $positional value objects
  set clock [lindex [objects [dict get $options -clock]] 0 1]
  set reference ""
  if {[dict exists $options -reference_pin]} {
    set reference [lindex [objects [dict get $options -reference_pin]] 0 1]
  }
  set sides {min max}
  if {[dict exists $options -min] && ![dict exists $options -max]} {
    set sides min
  } elseif {[dict exists $options -max] && ![dict exists $options -min]} {
    set sides max
  }
  foreach object [objects $objects] {
    foreach side $sides {
      dict set port_delays [lindex $object 1] $direction $clock $side [list $value $reference]
    }
  }
}

proc sdc_load {args} {
  global loads
  lassign [sdc_options $args {} {-pin_load}] options objects
  foreach object [objects $objects] {
    dict set loads [lindex $object 1] [dict get $options -pin_load]
  }
}

proc sdc_max_delay {args} {
  global port_bounds
  lassign [sdc_options $args {-ignore_clock_latency} {-from -to -through}] options positional
  if {![dict exists $options -from]} {
    return
  }
  foreach object [objects [dict get $options -from]] {
    if {[lindex $object 0] eq "port"} {
      dict set port_bounds [lindex $object 1] [lindex $positional 0]
    }
  }
}

proc sdc_driver {command args} {
  global drivers
  lappend drivers $command
}

set reader [interp create]
foreach {command target} {
  create_clock sdc_create_clock
  set_clock_uncertainty sdc_uncertainty
  set_load sdc_load
  set_max_delay sdc_max_delay
} {
  interp alias $reader $command {} $target
}
interp alias $reader set_input_delay {} sdc_port_delay input
interp alias $reader set_output_delay {} sdc_port_delay output
interp alias $reader set_driving_cell {} sdc_driver set_driving_cell
interp alias $reader set_drive {} sdc_driver set_drive
foreach {command kind} {get_ports port get_clocks clock get_pins pin get_cells cell get_lib_cells lib_cell} {
  interp alias $reader $command {} object_names $kind
}
foreach command {current_design set_propagated_clock set_false_path set_timing_derate set_case_analysis} {
  interp alias $reader $command {} concat
}

set sdc_path [file join $views ipfb.sdc]
set timing_sdc [file join $scratch views_timing.sdc]
if {"ipfb.sdc" in $present} {
  set input [open $sdc_path]
  set output [open $timing_sdc w]
  set command ""
  set number 0
  set first 0
  while {[gets $input line] >= 0} {
    incr number
    if {$command eq ""} {
      set first $number
    }
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    set drivers_before [llength $drivers]
    if {[string trim $command] ne "" && ![string match "#*" [string trim $command]]} {
      if {[catch {interp eval $reader $command} message]} {
        unparsed $sdc_path $first "[lindex [split $command \n] 0] ($message)"
      }
    }
    if {[llength $drivers] == $drivers_before} {
      puts -nonewline $output $command
    }
    set command ""
  }
  close $input
  close $output
  if {[string trim $command] ne ""} {
    unparsed $sdc_path $first [lindex [split $command \n] 0]
  }
  if {[llength $drivers]} {
    fail "ipfb.sdc drives its inputs ([llength $drivers] lines of [join [lsort -unique $drivers] {, }]), which the views must be written without"
  }
  if {![dict size $clocks]} {
    fail "ipfb.sdc creates no clock"
  }
}
interp delete $reader

# abstract LEF
proc read_lef_abstract {path} {
  set macro {}
  set pins {}
  set state top
  set number 0
  set input [open $path]
  while {[gets $input line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} [string map {";" " ; "} $line]]
    set keyword [lindex $words 0]
    if {$keyword eq ""} {
      continue
    }
    switch -- $state/$keyword {
      top/VERSION - top/BUSBITCHARS - top/DIVIDERCHAR - units/DATABASE - macro/FOREIGN - macro/CLASS -
      macro/ORIGIN - macro/SYMMETRY - macro/SITE - pin/SHAPE - obs/LAYER - obs/RECT {}
      top/UNITS {set state units}
      units/END {set state top}
      top/MACRO {
        dict set macro name [lindex $words 1]
        set state macro
      }
      top/END {
        if {[lindex $words 1] ne "LIBRARY"} {
          unparsed $path $number $line
        }
      }
      macro/SIZE {dict set macro size [list [lindex $words 1] [lindex $words 3]]}
      macro/PIN {
        set pin [lindex $words 1]
        dict set pins $pin {direction "" use "" shapes {}}
        set state pin
      }
      macro/OBS {set state obs}
      macro/END {set state top}
      pin/DIRECTION {dict set pins $pin direction [lindex $words 1]}
      pin/USE {dict set pins $pin use [lindex $words 1]}
      pin/PORT {set state port}
      pin/END {set state macro}
      port/LAYER {set layer [lindex $words 1]}
      port/RECT {
        set box [lrange $words 1 4]
        if {[llength $box] != 4 || ![string is list $box]} {
          unparsed $path $number $line
        }
        dict with pins $pin {
          lappend shapes [list $layer {*}$box]
        }
      }
      port/END {set state pin}
      obs/END {set state macro}
      default {unparsed $path $number $line}
    }
  }
  close $input
  return [list $macro $pins]
}

# pin sides, with coordinates in database units from the die's lower left corner
proc side_of {box width height} {
  lassign $box x1 y1 x2 y2
  if {$x1 == 0} {
    return west
  } elseif {$x2 == $width} {
    return east
  } elseif {$y1 == 0} {
    return south
  } elseif {$y2 == $height} {
    return north
  }
  return inside
}

read_db $final_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
set die_width [expr {[$die xMax] - $die_x}]
set die_height [expr {[$die yMax] - $die_y}]

set terminals {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - $die_x}] [expr {[$box yMin] - $die_y}] \
        [expr {[$box xMax] - $die_x}] [expr {[$box yMax] - $die_y}]]
    }
  }
  if {![llength $shapes] && [$bterm getSigType] in {POWER GROUND}} {
    # supply pins without pin shapes of their own take the net's special wires on its top layer
    set top 0
    set wires {}
    foreach swire [[$bterm getNet] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [$box getTechLayer]
        set level [$layer getRoutingLevel]
        if {$level > $top} {
          set top $level
          set wires {}
        }
        if {$level == $top} {
          lappend wires [list [$layer getName] [expr {[$box xMin] - $die_x}] [expr {[$box yMin] - $die_y}] \
            [expr {[$box xMax] - $die_x}] [expr {[$box yMax] - $die_y}]]
        }
      }
    }
    set shapes $wires
  }
  dict set terminals [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort -unique $shapes]]
}

puts ""
if {"ipfb.lef" in $present} {
  set lef_path [file join $views ipfb.lef]
  lassign [read_lef_abstract $lef_path] macro pins
  set layout_size [format "%.3f x %.3f" [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]]
  set view_size "-"
  if {[dict exists $macro size]} {
    set view_size [format "%.3f x %.3f" {*}[dict get $macro size]]
  }
  set name_state [expr {[dict exists $macro name] && [dict get $macro name] eq [$block getName] ? "ok" : "FAIL"}]
  set size_state [expr {$view_size eq $layout_size ? "ok" : "FAIL"}]
  set missing [lsort [lmap name [dict keys $terminals] {expr {[dict exists $pins $name] ? [continue] : $name}}]]
  set extra [lsort [lmap name [dict keys $pins] {expr {[dict exists $terminals $name] ? [continue] : $name}}]]
  set count_state [expr {[llength $missing] || [llength $extra] ? "FAIL" : "ok"}]
  puts [format "%-12s %-22s %-22s %s" "LEF" view layout state]
  puts [format "%-12s %-22s %-22s %s" macro [expr {[dict exists $macro name] ? [dict get $macro name] : "-"}] [$block getName] $name_state]
  puts [format "%-12s %-22s %-22s %s" "size um" $view_size $layout_size $size_state]
  puts [format "%-12s %-22d %-22d %s" pins [dict size $pins] [dict size $terminals] $count_state]
  if {$name_state ne "ok"} {
    fail "LEF macro is not named [$block getName]"
  }
  if {$size_state ne "ok"} {
    fail "LEF size $view_size um against the die's $layout_size um"
  }
  foreach name $missing {
    fail "LEF has no pin $name"
  }
  foreach name $extra {
    fail "LEF pin $name is no terminal of the final database"
  }

  # each pin's shapes, layer and side against its block terminal
  set sides {}
  foreach name [lsort -dictionary [dict keys $pins]] {
    if {![dict exists $terminals $name]} {
      continue
    }
    lassign [dict get $terminals $name] io_type sig_type layout_shapes
    set view_shapes {}
    foreach shape [dict get $pins $name shapes] {
      lassign $shape layer x1 y1 x2 y2
      lappend view_shapes [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
    }
    set view_shapes [lsort -unique $view_shapes]
    if {[dict get $pins $name direction] ne $io_type} {
      fail "LEF pin $name is [dict get $pins $name direction], the terminal $io_type"
    }
    if {[dict get $pins $name use] ne $sig_type} {
      fail "LEF pin $name has use [dict get $pins $name use], the terminal $sig_type"
    }
    if {$view_shapes ne $layout_shapes} {
      fail "LEF pin $name lies at $view_shapes, its terminal at $layout_shapes (database units)"
    }
    foreach shape $view_shapes {
      set side [side_of [lrange $shape 1 4] $die_width $die_height]
      if {$sig_type in {POWER GROUND}} {
        set side supply
      }
      set key [list $side [lindex $shape 0]]
      dict lappend sides $key $name
      if {$side in {west east}} {
        dict lappend spans $key [lindex $shape 2] [lindex $shape 4]
      } elseif {$side in {north south}} {
        dict lappend spans $key [lindex $shape 1] [lindex $shape 3]
      }
    }
  }
  puts ""
  puts [format "%-7s %-6s %5s %-24s" side layer pins "span um"]
  foreach key [lsort [dict keys $sides]] {
    set span "-"
    if {[dict exists $spans $key]} {
      set values [dict get $spans $key]
      set span [format "%.3f to %.3f" [expr {double([tcl::mathfunc::min {*}$values]) / $dbu}] \
        [expr {double([tcl::mathfunc::max {*}$values]) / $dbu}]]
    }
    puts [format "%-7s %-6s %5d %-24s" {*}$key [llength [lsort -unique [dict get $sides $key]]] $span]
    if {[lindex $key 0] eq "inside"} {
      fail "LEF pins inside the outline: [lsort -unique [dict get $sides $key]]"
    }
  }
}

# Liberty
# Groups, simple and complex attributes are recognised line by line. Every arc keeps its pin, related pin, type
# and tables. write_timing_model ends the cell's area without a semicolon and gives the supply pins as inputs, so
# both are accepted.
proc read_liberty_view {path} {
  set library ""
  set cell ""
  set ports {}
  set stack {}
  set number 0
  set input [open $path]
  while {[gets $input line] >= 0} {
    incr number
    set text [string trim $line]
    if {$text eq ""} {
      continue
    }
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $text -> group argument]} {
      lappend stack [list $group $argument]
      switch -- $group {
        library {set library $argument}
        cell {set cell $argument}
        pin {
          set pin $argument
          dict set ports $pin direction ""
          dict set ports $pin clock false
          dict set ports $pin arcs {}
        }
        timing {set arc {related ""}}
      }
      continue
    }
    if {$text eq "\}"} {
      if {![llength $stack]} {
        unparsed $path $number $line
        continue
      }
      if {[lindex $stack end 0] eq "timing"} {
        dict with ports $pin {
          lappend arcs $arc
        }
      }
      set stack [lrange $stack 0 end-1]
      continue
    }
    set parent [lindex $stack end 0]
    if {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;?$} $text -> name value]} {
      if {$parent eq "pin" && $name in {direction clock}} {
        dict set ports $pin $name $value
      } elseif {$parent eq "timing" && $name eq "related_pin"} {
        dict set arc related $value
      } elseif {$parent eq "timing" && $name eq "timing_type"} {
        dict set arc type $value
      }
      continue
    }
    if {[regexp {^(\w+)\s*\((.*)\)\s*;$} $text -> name value]} {
      if {$name in {index_1 values} && [lindex $stack end-1 0] eq "timing"} {
        set numbers [split [string trim $value {"}] ,]
        if {[catch {lmap number_text $numbers {expr {double([string trim $number_text])}}} numbers]} {
          unparsed $path $number $line
          continue
        }
        dict set arc tables [lindex $stack end 0] $name $numbers
      }
      continue
    }
    unparsed $path $number $line
  }
  close $input
  if {[llength $stack]} {
    fail "[file tail $path] ends inside a group"
  }
  return [list $library $cell $ports]
}

# the table at one load, by linear interpolation inside its axis
proc table_at {table load} {
  set values [dict get $table values]
  if {![dict exists $table index_1]} {
    return [lindex $values 0]
  }
  set axis [dict get $table index_1]
  for {set index 1} {$index < [llength $axis] - 1} {incr index} {
    if {$load <= [lindex $axis $index]} {
      break
    }
  }
  set x0 [lindex $axis $index-1]
  set x1 [lindex $axis $index]
  set y0 [lindex $values $index-1]
  set y1 [lindex $values $index]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# the worst of rise and fall for the arcs of a pin of one type and related pin
proc arc_value {ports pin type related tables {load 0.0}} {
  set found {}
  foreach arc [dict get $ports $pin arcs] {
    if {[dict get $arc type] ne $type || [dict get $arc related] ne $related} {
      continue
    }
    foreach name $tables {
      if {[dict exists $arc tables $name]} {
        lappend found [table_at [dict get $arc tables $name] $load]
      }
    }
  }
  if {![llength $found]} {
    return ""
  }
  return [tcl::mathfunc::max {*}$found]
}

set known_types {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}
set liberty {}
foreach corner $corners {
  set name ipfb_$corner.lib
  if {$name ni $present} {
    continue
  }
  lassign [read_liberty_view [file join $views $name]] library cell ports
  if {$library ne "ipfb_$corner" || $cell ne [$block getName]} {
    fail "$name holds library '$library' and cell '$cell', not ipfb_$corner and [$block getName]"
  }
  foreach pin [dict keys $ports] {
    if {![dict exists $terminals $pin]} {
      fail "$name has pin $pin, which is no terminal of the final database"
      continue
    }
    lassign [dict get $terminals $pin] io_type sig_type
    set io_type [string tolower $io_type]
    if {$sig_type ni {POWER GROUND} && [dict get $ports $pin direction] ne $io_type} {
      fail "$name pin $pin is [dict get $ports $pin direction], the terminal $io_type"
    }
    foreach arc [dict get $ports $pin arcs] {
      if {![dict exists $arc type] || [dict get $arc type] ni $known_types} {
        fail "$name pin $pin has an arc of a type that the check does not judge"
      }
    }
  }
  foreach pin [dict keys $terminals] {
    if {![dict exists $ports $pin]} {
      fail "$name has no pin $pin"
    }
  }
  dict set liberty $corner $ports
}

# final layout
# The layout is timed as the views are, with the hand-off SDC less its port drivers and without derates, which
# the views leave to the top.
set ::env(SDC_FILE) $timing_sdc
source [file join $checks_dir .. flow corners.tcl]
set_propagated_clock [all_clocks]
if {![file exists $spef]} {
  fail "no parasitics at $spef"
  set parasitics none
} else {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set parasitics "extracted ($spef)"
}
unset_timing_derate
puts ""
puts "Final layout timed with parasitics $parasitics"

# late or early arrival of one edge at a pin, launched by a rising clock edge, by corner and clock
proc pin_arrivals {pin side edge} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^} [$path tag] -> corner clock]} {
      continue
    }
    set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
    set key [list $corner $clock]
    if {![dict exists $found $key] || [tcl::mathfunc::$side $time [dict get $found $key]] == $time} {
      dict set found $key $time
    }
  }
  $paths finish
  return $found
}

# insertion delay
# The views count the clock pins of registers and of the SRAMs that have timing checks, and no clock gate.
sta::worst_slack_cmd max
set latency {}
foreach pin [sta::all_registers -clock_pins] {
  foreach side {min max} {
    dict for {key time} [pin_arrivals $pin $side rise] {
      if {![dict exists $latency {*}$key $side] || [tcl::mathfunc::$side $time [dict get $latency {*}$key $side]] == $time} {
        dict set latency {*}$key $side $time
      }
    }
  }
}

puts ""
puts [format "%-9s %-5s %10s %10s %12s %12s %9s %s" clock corner "view min" "view max" "layout min" "layout max" "diff ps" state]
dict for {clock definition} $clocks {
  set port [lindex $definition 1 0]
  foreach corner $corners {
    if {![dict exists $liberty $corner]} {
      continue
    }
    set ports [dict get $liberty $corner]
    if {![dict exists $ports $port] || ![dict get $ports $port clock]} {
      fail "ipfb_$corner.lib does not mark $port as a clock"
    }
    set view_min [arc_value $ports $port min_clock_tree_path "" cell_rise]
    set view_max [arc_value $ports $port max_clock_tree_path "" cell_rise]
    if {$view_min eq "" || $view_max eq "" || ![dict exists $latency $corner $clock max]} {
      puts [format "%-9s %-5s %10s %10s %12s %12s %9s %s" $clock $corner - - - - - missing]
      fail "no insertion delay for $clock at $corner in the view or the layout"
      continue
    }
    set layout_min [dict get $latency $corner $clock min]
    set layout_max [dict get $latency $corner $clock max]
    set difference [expr {max(abs($view_min - $layout_min), abs($view_max - $layout_max))}]
    set state [expr {$difference <= $tolerance ? "ok" : "FAIL"}]
    puts [format "%-9s %-5s %10.1f %10.1f %12.1f %12.1f %9.1f %s" $clock $corner $view_min $view_max $layout_min $layout_max $difference $state]
    if {$state ne "ok"} {
      fail [format "%s insertion delay at %s: view %.1f to %.1f ps, layout %.1f to %.1f ps" $clock $corner $view_min $view_max $layout_min $layout_max]
    }
  }
}

# port arcs against the budgets
# Stream, APB and scan budgets count from the reference pin of the SDC, a register near the mean clock arrival,
# so that pin's latency moves them. A port under a set_max_delay is held to that bound in place of the period,
# with the clock's latest insertion delay added to its arc. write_timing_model leaves the output driver's delay
# into the block's own port net out of the clock-to-output, so an output is judged by the later of the view's
# and the layout's figure.
set largest_shortfall 0.0
set shortfall_port "-"
set interfaces {
  lane0 lane0_* lane1 lane1_* lane2 lane2_* lane3 lane3_*
  stream m_axis_* apb apb_* scan {scan_in* scan_out*} test {test_mode scan_en} reset {*rst_n* presetn}
}
proc interface_of {port} {
  global interfaces
  foreach {name patterns} $interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $name
      }
    }
  }
  return $port
}

proc reference_latency {reference corner clock} {
  if {$reference eq ""} {
    return 0.0
  }
  set pin [get_pins $reference]
  set arrivals [pin_arrivals $pin max rise]
  if {![dict exists $arrivals [list $corner $clock]]} {
    fail "no $clock arrival at the reference pin $reference at $corner"
    return 0.0
  }
  return [dict get $arrivals [list $corner $clock]]
}

set rows {}
foreach port [lsort -dictionary [dict keys $port_delays]] {
  foreach direction {input output} {
    if {![dict exists $port_delays $port $direction]} {
      continue
    }
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      fail "ipfb.sdc constrains $port, which is no terminal"
      continue
    }
    set port_pin [sta::find_pin $port]
    if {$direction eq "input"} {
      set reaches [llength [get_fanout -from [get_ports $port] -endpoints_only -flat]]
    } else {
      set layout_output [pin_arrivals $port_pin max rise]
      foreach {key time} [pin_arrivals $port_pin max fall] {
        if {![dict exists $layout_output $key] || $time > [dict get $layout_output $key]} {
          dict set layout_output $key $time
        }
      }
    }
    dict for {clock sides} [dict get $port_delays $port $direction] {
      if {![dict exists $sides max] || ![dict exists $clocks $clock]} {
        fail "ipfb.sdc gives $port no maximum $direction delay on a defined clock"
        continue
      }
      lassign [dict get $sides max] outside reference
      set clock_port [lindex [dict get $clocks $clock] 1 0]
      set limit [expr {[lindex [dict get $clocks $clock] 0] - [dict get $uncertainty $clock -setup]}]
      foreach corner $corners {
        if {![dict exists $liberty $corner]} {
          continue
        }
        set ports [dict get $liberty $corner]
        set shift [reference_latency $reference $corner $clock]
        set kind [expr {$direction eq "input" ? "setup" : "clock-to-output"}]
        set bound ""
        if {$direction eq "input"} {
          set arc [arc_value $ports $port setup_rising $clock_port {rise_constraint fall_constraint}]
          if {$arc eq ""} {
            if {$reaches} {
              fail "ipfb_$corner.lib has no setup arc from $port to $clock_port, which the layout times"
            }
            continue
          }
          set used [expr {$arc + $outside + $shift}]
          if {[dict exists $port_bounds $port]} {
            set bound [dict get $port_bounds $port]
            set used [expr {$used + [arc_value $ports $clock_port max_clock_tree_path "" cell_rise]}]
            set kind "setup, bounded"
          }
          set layout_value ""
        } else {
          set load [expr {[dict exists $loads $port] ? [dict get $loads $port] : 0.0}]
          set arc [arc_value $ports $port rising_edge $clock_port {cell_rise cell_fall} $load]
          set layout_value ""
          if {[dict exists $layout_output [list $corner $clock]]} {
            set layout_value [dict get $layout_output [list $corner $clock]]
          }
          if {$arc eq ""} {
            if {$layout_value ne ""} {
              fail "ipfb_$corner.lib has no clock-to-output arc from $clock_port to $port, which the layout times"
            }
            continue
          }
          if {$layout_value eq ""} {
            fail "the layout times no path from $clock to $port at $corner, which ipfb_$corner.lib has"
            set layout_value $arc
          }
          if {$layout_value - $arc > $largest_shortfall} {
            set largest_shortfall [expr {$layout_value - $arc}]
            set shortfall_port "$port at $corner"
          }
          set used [expr {max($arc, $layout_value) + $outside - $shift}]
        }
        set budget [expr {$bound ne "" ? $bound : $limit}]
        set margin [expr {$budget - $used}]
        if {$margin < 0} {
          fail [format "%s %s at %s: arc %.1f ps and %.1f ps outside leave %.1f ps of %.1f ps" $port $kind $corner $arc $outside $margin $budget]
        }
        set key [list [interface_of $port] $direction $corner $clock $kind]
        dict lappend rows $key [list $port $arc $outside $shift $budget $margin $layout_value]
      }
    }
  }
}

puts ""
puts [format "%-7s %-5s %-8s %-16s %5s %-16s %-16s %8s %-14s %8s %8s %s" interface corner clock arc pins "view ps" "layout ps" \
  "outside" "reference ps" "limit" "margin" state]
foreach key [lsort -dictionary [dict keys $rows]] {
  lassign $key interface direction corner clock kind
  set entries [dict get $rows $key]
  set arcs [lmap entry $entries {lindex $entry 1}]
  set outsides [lmap entry $entries {lindex $entry 2}]
  set shifts [lmap entry $entries {lindex $entry 3}]
  set budgets [lmap entry $entries {lindex $entry 4}]
  set margins [lmap entry $entries {lindex $entry 5}]
  set layouts [lmap entry $entries {expr {[lindex $entry 6] eq "" ? [continue] : [lindex $entry 6]}}]
  set worst [tcl::mathfunc::min {*}$margins]
  set state [expr {$worst >= 0 ? "ok" : "FAIL"}]
  puts [format "%-7s %-5s %-8s %-16s %5d %-16s %-16s %8s %-14s %8s %8.1f %s" $interface $corner $clock $kind [llength $entries] \
    [range_text $arcs] [range_text $layouts] [range_text $outsides] [range_text $shifts] [range_text $budgets] $worst $state]
}
puts [format "largest clock-to-output of the layout over the view: %.1f ps (%s)" $largest_shortfall $shortfall_port]

puts ""
if {[llength $failures]} {
  puts [join $failures \n]
  puts "VIEWS FAIL: [llength $failures] items"
  exit 1
}
puts "VIEWS PASS: the LEF matches the final database, every arc fits its budget and the insertion delay is within $tolerance ps"
