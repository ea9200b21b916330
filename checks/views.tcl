set tolerance 2.0

# The views are written with the clock ports at 5 ps of transition, so the layout's clock trees are timed the
# same way. The other inputs only start paths to the check arcs, which are judged from their own tables.
set clock_transition 5.0
set input_transition 5.0

# sign-off derates, late and early, and those of the SRAM macros, which have a typical view only
set cell_derates {0.95 1.05}
set net_derates {0.95 1.05}
set macro_derates {0.90 1.10}
set macros {fakeregfile_32x46 fakeregfile_64x64 fakeram_256x64 fakeram7_256x32 fakeram7_128x64}

# one view per session
# Each hand-off SDC holds one mode and the reference registers of one corner, and OpenSTA cannot take back an
# input delay with a reference pin, so every view is checked in a session of its own.
set view ""
if {[info exists ::env(CHECK_VIEW)]} {
  set view $::env(CHECK_VIEW)
}
if {![regexp {^(func|shift)_(slow|fast)$} $view -> mode corner]} {
  puts "VIEWS FAIL: CHECK_VIEW is '$view', not one of func_slow, func_fast, shift_slow and shift_fast"
  exit 1
}
set corners [list $corner]
set process [dict get {slow SS fast FF} $corner]
set lib_name ipfb_$view.lib
set early_name ipfb_${view}_early.lib
set sdc_name ipfb_$view.sdc
# the functional SS session of make views also writes the abstract
set abstract [expr {$view eq "func_slow"}]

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
puts "Hand-off view ipfb_$view ($mode mode, $process) in $views against $final_db"
puts [format "tolerance: insertion delay within %.1f ps of the layout, timed as the views are" $tolerance]
puts [format "clock ports at %.0f ps and other inputs at %.0f ps of transition, outputs unloaded" $clock_transition $input_transition]
puts ""
puts [format "%-24s %12s %s" file bytes state]
set copies {}
set written [list $lib_name $early_name $sdc_name]
if {$abstract} {
  set copies {final.gds final.v final.spef}
  lappend written ipfb.lef
}
set present {}
foreach name [concat $written $copies] {
  set path [file join $views $name]
  if {![file exists $path]} {
    puts [format "%-24s %12s %s" $name - missing]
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
  puts [format "%-24s %12d %s" $name [file size $path] $state]
  if {$state ne "ok"} {
    fail "$name: $state"
  }
  lappend present $name
}
if {![file exists $final_db]} {
  puts ""
  foreach failure $failures {
    puts $failure
  }
  puts "VIEWS FAIL: [llength $failures] items (ipfb_$view)"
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
set cases {}
set repeated {}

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
  global port_delays repeated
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
    set port [lindex $object 1]
    foreach side $sides {
      if {[dict exists $port_delays $port $direction $clock $side]} {
        lappend repeated [list $port $direction $clock $side]
      }
      dict set port_delays $port $direction $clock $side [list $value $reference]
    }
  }
}

proc sdc_case {value objects} {
  global cases
  foreach object [objects $objects] {
    dict set cases [lindex $object 1] $value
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
interp alias $reader set_case_analysis {} sdc_case
foreach {command kind} {get_ports port get_clocks clock get_pins pin get_cells cell get_lib_cells lib_cell} {
  interp alias $reader $command {} object_names $kind
}
foreach command {current_design set_propagated_clock set_false_path set_timing_derate} {
  interp alias $reader $command {} concat
}

set sdc_path [file join $views $sdc_name]
set timing_sdc [file join $scratch views_timing_$view.sdc]
if {$sdc_name in $present} {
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
    fail "$sdc_name drives its inputs ([llength $drivers] lines of [join [lsort -unique $drivers] {, }]), which the views must be written without"
  }
  if {![dict size $clocks]} {
    fail "$sdc_name creates no clock"
  }
}
interp delete $reader

# mode and lane budgets
# Sign-off holds the test pins in both modes. A port has one minimum and one maximum delay on its clock, so a
# second one, as the flow's extra lane minimum from the mean register arrival, is a failure.
if {$sdc_name in $present} {
  set held [expr {$mode eq "shift" ? 1 : 0}]
  puts ""
  puts [format "%-10s %-8s %s" "test pin" held state]
  foreach port {test_mode scan_en} {
    set value [expr {[dict exists $cases $port] ? [dict get $cases $port] : "-"}]
    set state [expr {$value eq $held ? "ok" : "FAIL"}]
    puts [format "%-10s %-8s %s" $port $value $state]
    if {$state ne "ok"} {
      fail "$sdc_name holds $port at $value, where sign-off's $mode mode holds it at $held"
    }
  }
  foreach port [lsort -unique [lmap entry $repeated {lindex $entry 0}]] {
    set sides [lsort -unique [lmap entry $repeated {expr {[lindex $entry 0] eq $port ? "[lindex $entry 3] [lindex $entry 1]" : [continue]}}]]
    fail "$sdc_name gives $port more than one [join $sides { and }] delay on a clock"
  }

  # In functional mode the lane PHY launches from rx_clk<n> itself, so its budget counts from the clock pin.
  # In shift mode the lanes are budgeted like the other ports, from a register near the mean arrival.
  lassign [dict get {func {300.0 2900.0 pin} shift {0.0 4000.0 register}} $mode] lane_min lane_max lane_origin
  set lane_rows {}
  foreach port [lsort -dictionary [dict keys $port_delays]] {
    if {![regexp {^lane([0-3])_} $port -> lane]} {
      continue
    }
    set delays [expr {[dict exists $port_delays $port input] ? [dict get $port_delays $port input] : {}}]
    set state ok
    if {[dict keys $delays] ne "rx_clk$lane"} {
      set state "on clocks [dict keys $delays]"
    } else {
      foreach side {min max} expected [list $lane_min $lane_max] {
        if {![dict exists $delays rx_clk$lane $side]} {
          set state "no $side delay"
          break
        }
        lassign [dict get $delays rx_clk$lane $side] value reference
        set origin [expr {$reference eq "" ? "pin" : "register"}]
        if {abs($value - $expected) > 0.05 || $origin ne $lane_origin} {
          set state [format "%s %.1f ps from the %s" $side $value $origin]
          break
        }
      }
    }
    dict lappend lane_rows [list $lane $state] $port
  }
  puts ""
  puts [format "lane inputs in %s mode: minimum %.1f ps and maximum %.1f ps from the %s" $mode $lane_min $lane_max \
    [expr {$lane_origin eq "pin" ? "rx_clk pin" : "register nearest the mean arrival"}]]
  puts [format "%-5s %5s %s" lane ports state]
  foreach key [lsort [dict keys $lane_rows]] {
    lassign $key lane state
    set ports [dict get $lane_rows $key]
    puts [format "%-5s %5d %s" $lane [llength $ports] $state]
    if {$state ne "ok"} {
      fail [format "%d lane %s inputs (%s ...): %s, where sign-off's %s mode has %.1f ps to %.1f ps from the %s" \
        [llength $ports] $lane [lindex $ports 0] $state $mode $lane_min $lane_max $lane_origin]
    }
  }
  foreach lane {0 1 2 3} {
    if {![llength [lsearch -all -index 0 [dict keys $lane_rows] $lane]]} {
      fail "$sdc_name gives lane $lane no input delay"
    }
  }
}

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
# and tables, and every table its template. write_timing_model ends the cell's area without a semicolon and
# gives the supply pins as inputs, so both are accepted.
proc read_liberty_view {path} {
  set library ""
  set cell ""
  set ports {}
  set templates {}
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
      set parent [lindex $stack end 0]
      lappend stack [list $group $argument]
      switch -- $group {
        library {set library $argument}
        cell {set cell $argument}
        lu_table_template {
          if {$parent ne "library"} {
            unparsed $path $number $line
          }
          dict set templates $argument {}
        }
        pin {
          set pin $argument
          dict set ports $pin direction ""
          dict set ports $pin clock false
          dict set ports $pin capacitance ""
          dict set ports $pin arcs {}
        }
        timing {set arc {related ""}}
        default {
          if {$parent eq "timing"} {
            dict set arc tables $group template $argument
          }
        }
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
      if {$parent eq "pin" && $name in {direction clock capacitance}} {
        dict set ports $pin $name $value
      } elseif {$parent eq "timing" && $name eq "related_pin"} {
        dict set arc related $value
      } elseif {$parent eq "timing" && $name eq "timing_type"} {
        dict set arc type $value
      } elseif {$parent eq "lu_table_template" && [string match variable_* $name]} {
        dict set templates [lindex $stack end 1] $name $value
      }
      continue
    }
    if {[regexp {^(\w+)\s*\((.*)\)\s*;$} $text -> name value]} {
      set table_level [expr {[lindex $stack end-1 0] eq "timing"}]
      set template_level [expr {$parent eq "lu_table_template"}]
      if {$name in {index_1 index_2 values} && ($table_level || $template_level)} {
        set numbers [split [string trim $value {"}] ,]
        if {[catch {lmap number_text $numbers {expr {double([string trim $number_text])}}} numbers]} {
          unparsed $path $number $line
          continue
        }
        if {$table_level} {
          dict set arc tables $parent $name $numbers
        } else {
          dict set templates [lindex $stack end 1] $name $numbers
        }
      }
      continue
    }
    unparsed $path $number $line
  }
  close $input
  if {[llength $stack]} {
    fail "[file tail $path] ends inside a group"
  }

  # every table against its template
  # Delay and transition tables run over the load at the output, check tables over the transition at the
  # constrained pin. Any other axis, or a second one, is not judged by this check and fails.
  set axes {
    cell_rise total_output_net_capacitance cell_fall total_output_net_capacitance
    rise_transition total_output_net_capacitance fall_transition total_output_net_capacitance
    rise_constraint constrained_pin_transition fall_constraint constrained_pin_transition
  }
  dict for {pin port} $ports {
    set checked {}
    foreach arc [dict get $port arcs] {
      if {[dict exists $arc tables]} {
        dict for {name table} [dict get $arc tables] {
          set template [dict get $table template]
          set type [expr {[dict exists $arc type] ? [dict get $arc type] : "untyped"}]
          set label "[file tail $path] pin $pin $type table ${name}($template)"
          if {![dict exists $axes $name]} {
            fail "$label is of a kind that the check does not judge"
            continue
          }
          if {![dict exists $table values]} {
            fail "$label has no values"
            continue
          }
          if {[dict exists $table index_2]} {
            fail "$label has a second axis"
            continue
          }
          if {$template eq "scalar"} {
            dict set table variable ""
            if {[dict exists $table index_1] || [llength [dict get $table values]] != 1} {
              fail "$label is a scalar with [llength [dict get $table values]] values"
            }
          } elseif {![dict exists $templates $template]} {
            fail "$label names a template that the library does not define"
            continue
          } else {
            set definition [dict get $templates $template]
            set variable [expr {[dict exists $definition variable_1] ? [dict get $definition variable_1] : ""}]
            if {[dict exists $definition variable_2] || [dict exists $definition index_2]} {
              fail "$label has a template of two axes"
              continue
            }
            if {$variable ne [dict get $axes $name]} {
              fail "$label runs over '$variable', not [dict get $axes $name]"
              continue
            }
            if {![dict exists $table index_1] && [dict exists $definition index_1]} {
              dict set table index_1 [dict get $definition index_1]
            }
            if {![dict exists $table index_1] || [llength [dict get $table index_1]] != [llength [dict get $table values]]
                || [llength [dict get $table values]] < 2} {
              fail "$label has no axis that matches its values"
              continue
            }
            dict set table variable $variable
          }
          dict set arc tables $name $table
        }
      }
      lappend checked $arc
    }
    dict set ports $pin arcs $checked
  }
  return [list $library $cell $ports]
}

# the table at one load, by linear interpolation inside its axis and by extension of its first or last step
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

# A check table is judged at its largest value over the transition at the pin, so that no driver of the top
# within the table's range meets a harder check.
proc table_value {table load} {
  if {[dict get $table variable] ne "constrained_pin_transition"} {
    return [table_at $table $load]
  }
  return [tcl::mathfunc::max {*}[dict get $table values]]
}

# the worst of rise and fall for the arcs of a pin of one type and related pin, the latest unless side is min
proc arc_value {ports pin type related tables {load 0.0} {side max}} {
  set found {}
  foreach arc [dict get $ports $pin arcs] {
    if {![dict exists $arc type] || [dict get $arc type] ne $type || [dict get $arc related] ne $related} {
      continue
    }
    foreach name $tables {
      if {[dict exists $arc tables $name variable]} {
        lappend found [table_value [dict get $arc tables $name] $load]
      }
    }
  }
  if {![llength $found]} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$found]
}

# The late library is read by the top for setup and the early one, with read_liberty -min, for hold. Both
# describe the same cell, so the early copy must have the late one's pins, arcs and check tables, a
# clock-to-output that is nowhere later and a pin capacitance that is nowhere larger.
set known_types {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}
set liberty {}
set early_liberty {}
foreach {name expected side} [list $lib_name ipfb_$view late $early_name ipfb_${view}_early early] {
  if {$name ni $present} {
    continue
  }
  lassign [read_liberty_view [file join $views $name]] library cell ports
  if {$library ne $expected || $cell ne [$block getName]} {
    fail "$name holds library '$library' and cell '$cell', not $expected and [$block getName]"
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
  if {$side eq "late"} {
    dict set liberty $corner $ports
  } else {
    dict set early_liberty $corner $ports
  }
}

# arcs of a pin as {type related table axis} for the comparison of the two libraries
proc arc_outline {port} {
  set outline {}
  foreach arc [dict get $port arcs] {
    set type [expr {[dict exists $arc type] ? [dict get $arc type] : "-"}]
    if {[dict exists $arc tables]} {
      dict for {name table} [dict get $arc tables] {
        set axis [expr {[dict exists $table index_1] ? [dict get $table index_1] : {}}]
        lappend outline [list $type [dict get $arc related] $name $axis]
      }
    }
  }
  return [lsort $outline]
}

if {[dict exists $liberty $corner] && [dict exists $early_liberty $corner]} {
  set late_ports [dict get $liberty $corner]
  set early_ports [dict get $early_liberty $corner]
  set outline_state ok
  set later {}
  set larger {}
  set check_difference 0.0
  set differing {}
  set output_gap {}
  foreach pin [lsort -dictionary [dict keys $late_ports]] {
    if {![dict exists $early_ports $pin]} {
      continue
    }
    set late_port [dict get $late_ports $pin]
    set early_port [dict get $early_ports $pin]
    if {[arc_outline $late_port] ne [arc_outline $early_port] || [dict get $late_port direction] ne [dict get $early_port direction]
        || [dict get $late_port clock] ne [dict get $early_port clock]} {
      fail "$early_name pin $pin differs from $lib_name in its direction, its arcs or their axes"
      set outline_state FAIL
      continue
    }
    set late_cap [dict get $late_port capacitance]
    set early_cap [dict get $early_port capacitance]
    if {![string is double -strict $late_cap] || ![string is double -strict $early_cap]} {
      fail "$pin has no pin capacitance in $lib_name or $early_name"
    } elseif {$early_cap > $late_cap + 1e-4} {
      lappend larger $pin
      fail [format "%s pin %s has %.4f fF, more than the late %.4f fF" $early_name $pin $early_cap $late_cap]
    }

    # tables side by side, in the order that both libraries list them
    foreach late_arc [dict get $late_port arcs] early_arc [dict get $early_port arcs] {
      if {![dict exists $late_arc tables]} {
        continue
      }
      dict for {name table} [dict get $late_arc tables] {
        if {![dict exists $early_arc tables $name values]} {
          continue
        }
        set late_values [dict get $table values]
        set early_values [dict get $early_arc tables $name values]
        if {$name in {rise_constraint fall_constraint}} {
          foreach late_value $late_values early_value $early_values {
            set check_difference [expr {max($check_difference, abs($late_value - $early_value))}]
            if {abs($late_value - $early_value) > 0.01} {
              lappend differing $pin
            }
          }
        } elseif {[dict get $late_arc type] eq "rising_edge" && $name in {cell_rise cell_fall}} {
          foreach late_value $late_values early_value $early_values {
            lappend output_gap [expr {$late_value - $early_value}]
            if {$early_value > $late_value + 1e-4} {
              lappend later $pin
            }
          }
        }
      }
    }
  }
  set later [lsort -unique $later]
  foreach pin $later {
    fail "$early_name gives $pin a clock-to-output later than $lib_name at some load"
  }
  set differing [lsort -unique $differing]
  foreach pin $differing {
    fail "$early_name gives $pin other check tables than $lib_name"
  }
  puts ""
  puts [format "%-34s %s" "early library against the late one" state]
  puts [format "%-34s %s" "pins, arcs and axes" $outline_state]
  puts [format "%-34s %s" "pin capacitance nowhere larger" [expr {[llength $larger] ? "FAIL ([llength $larger] pins)" : "ok"}]]
  puts [format "%-34s %s" "clock-to-output nowhere later" [expr {[llength $later] ? "FAIL ([llength $later] pins)" : "ok"}]]
  puts [format "%-34s %s ps over %d table points" "late less early clock-to-output" [range_text $output_gap] [llength $output_gap]]
  puts [format "%-34s %s" "check tables equal" [expr {[llength $differing] ? "FAIL ([llength $differing] pins)" : "ok"}]]
  puts [format "%-34s %.2f ps" "largest check table difference" $check_difference]
}

# where the check tables take their largest value
if {[dict exists $liberty $corner]} {
  set points {}
  set range {}
  dict for {pin port} [dict get $liberty $corner] {
    foreach arc [dict get $port arcs] {
      if {![dict exists $arc tables] || ![dict exists $arc type]} {
        continue
      }
      dict for {name table} [dict get $arc tables] {
        if {![dict exists $table variable] || [dict get $table variable] ne "constrained_pin_transition"} {
          continue
        }
        set values [dict get $table values]
        set axis [dict get $table index_1]
        lappend range {*}$axis
        set at [lindex $axis [lsearch -exact -real $values [tcl::mathfunc::max {*}$values]]]
        dict incr points "[dict get $arc type] at [format %g $at] ps"
      }
    }
  }
  puts ""
  if {[llength $range]} {
    puts [format "check arcs judged at the largest value of their tables over %g to %g ps of transition at the pin:" \
      [tcl::mathfunc::min {*}$range] [tcl::mathfunc::max {*}$range]]
    foreach key [lsort [dict keys $points]] {
      puts [format "  %-28s %5d tables" $key [dict get $points $key]]
    }
  } else {
    puts "check arcs: no table over the transition at the pin"
  }
}

# final layout
# The layout is timed as the views are built, at the view's corner with the hand-off SDC less its port drivers
# and with the sign-off derates, which the views carry so that the top sets none on the block.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners $corner
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source [file join [file dirname [file normalize [info script]]] .. flow cell_liberty.tcl]
foreach vt {L R SL} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty -corner $corner [cell_liberty $group $vt $process]
  }
}
foreach macro $macros {
  read_liberty -corner $corner $lib_dir/$macro.lib
}
if {$sdc_name in $present} {
  read_sdc $timing_sdc
} else {
  fail "the layout is timed without constraints, because $sdc_name is missing"
}
set_propagated_clock [all_clocks]

unset_timing_derate
lassign $cell_derates early late
set_timing_derate -early $early -cell_delay
set_timing_derate -late $late -cell_delay
lassign $net_derates early late
set_timing_derate -early $early -net_delay
set_timing_derate -late $late -net_delay
lassign $macro_derates early late
foreach macro $macros {
  set_timing_derate -early $early -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late $late -cell_delay [get_lib_cells */$macro]
}

# The views leave the outputs unloaded, so that the top adds its own load. Nothing has been timed yet, so the
# parasitics read below are reduced with these loads and need no second reading.
set_load 0 [all_outputs]
set_input_transition $input_transition [all_inputs]
set clock_ports [concat {*}[lmap definition [dict values $clocks] {lindex $definition 1}]]
if {[llength $clock_ports]} {
  set_input_transition $clock_transition [get_ports $clock_ports]
}
if {![file exists $spef]} {
  fail "no parasitics at $spef"
  set parasitics none
} else {
  read_spef -corner $corner $spef
  set parasitics "extracted ($spef)"
}
puts ""
puts "Final layout timed at $process in $mode mode with parasitics $parasitics"
puts [format "derates early/late: cells %s, nets %s, SRAM macros %s" [join $cell_derates /] [join $net_derates /] \
  [join $macro_derates /]]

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
puts [format "%-9s %-5s %-7s %10s %10s %12s %12s %9s %s" clock corner library "view min" "view max" "layout min" "layout max" \
  "diff ps" state]
dict for {clock definition} $clocks {
  set port [lindex $definition 1 0]
  foreach side {late early} name [list $lib_name $early_name] libraries [list $liberty $early_liberty] {
    if {![dict exists $libraries $corner]} {
      continue
    }
    set ports [dict get $libraries $corner]
    if {![dict exists $ports $port] || ![dict get $ports $port clock]} {
      fail "$name does not mark $port as a clock"
    }
    set view_min [arc_value $ports $port min_clock_tree_path "" cell_rise]
    set view_max [arc_value $ports $port max_clock_tree_path "" cell_rise]
    if {$view_min eq "" || $view_max eq "" || ![dict exists $latency $corner $clock max]} {
      puts [format "%-9s %-5s %-7s %10s %10s %12s %12s %9s %s" $clock $corner $side - - - - - missing]
      fail "no insertion delay for $clock at $corner in $name or the layout"
      continue
    }
    set layout_min [dict get $latency $corner $clock min]
    set layout_max [dict get $latency $corner $clock max]
    set difference [expr {max(abs($view_min - $layout_min), abs($view_max - $layout_max))}]
    set state [expr {$difference <= $tolerance ? "ok" : "FAIL"}]
    puts [format "%-9s %-5s %-7s %10.1f %10.1f %12.1f %12.1f %9.1f %s" $clock $corner $side $view_min $view_max $layout_min \
      $layout_max $difference $state]
    if {$state ne "ok"} {
      fail [format "%s insertion delay at %s in %s: view %.1f to %.1f ps, layout %.1f to %.1f ps" $clock $corner $name \
        $view_min $view_max $layout_min $layout_max]
    }
  }
}

# port arcs against the budgets
# Stream, APB and scan budgets count from the reference pin of the SDC, a register near the mean clock arrival,
# so that pin's latency moves them. OpenSTA takes that latency from the same analysis as the data path, late
# for setup and early for hold, at inputs and outputs alike, and so does the check. A port under a
# set_max_delay is held to that bound in place of the period, with the clock's latest insertion delay added to
# its arc. Setup arcs come from the late library and hold arcs from the early one, as the top reads them. An
# input's hold arc must fit below its minimum delay less the hold uncertainty, and an output's early
# clock-to-output plus its minimum delay must cover the reference latency and the hold uncertainty.
# write_timing_model can leave the output driver's delay into the block's own port net out of the
# clock-to-output, so an output's setup is judged by the later of the view's and the layout's figure and its
# hold by the earlier one, and both differences are listed for every output.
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

proc reference_latency {reference corner clock side} {
  if {$reference eq ""} {
    return 0.0
  }
  set pin [get_pins $reference]
  set arrivals [pin_arrivals $pin $side rise]
  if {![dict exists $arrivals [list $corner $clock]]} {
    fail "no $clock arrival at the reference pin $reference at $corner"
    return 0.0
  }
  return [dict get $arrivals [list $corner $clock]]
}

# every signal terminal other than a clock port carries a delay in the SDC
if {$sdc_name in $present} {
  dict for {name terminal} $terminals {
    lassign $terminal io_type sig_type
    if {$sig_type in {POWER GROUND} || $name in $clock_ports} {
      continue
    }
    set direction [string tolower $io_type]
    if {![dict exists $port_delays $name $direction]} {
      fail "$sdc_name gives the $direction $name no $direction delay"
    }
  }
}

set rows {}
set output_rows {}
set unreached {}
foreach port [lsort -dictionary [dict keys $port_delays]] {
  foreach direction {input output} {
    if {![dict exists $port_delays $port $direction]} {
      continue
    }
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      fail "$sdc_name constrains $port, which is no terminal"
      continue
    }
    # a pin held by case analysis has no arc
    if {[dict exists $cases $port]} {
      continue
    }
    set scan_port [string match scan_* $port]
    set port_pin [sta::find_pin $port]
    if {$direction eq "input"} {
      set reaches [llength [get_fanout -from [get_ports $port] -endpoints_only -flat]]
      if {!$reaches} {
        lappend unreached $port
      }
    } else {
      # latest and earliest arrival at the unloaded port, over both edges
      set layout_output {}
      foreach side {max min} {
        foreach edge {rise fall} {
          dict for {key time} [pin_arrivals $port_pin $side $edge] {
            if {![dict exists $layout_output $key $side] || [tcl::mathfunc::$side $time [dict get $layout_output $key $side]] == $time} {
              dict set layout_output $key $side $time
            }
          }
        }
      }
    }
    dict for {clock sides} [dict get $port_delays $port $direction] {
      if {![dict exists $sides max] || ![dict exists $clocks $clock]} {
        fail "$sdc_name gives $port no maximum $direction delay on a defined clock"
        continue
      }
      lassign [dict get $sides max] outside reference
      set clock_port [lindex [dict get $clocks $clock] 1 0]
      set limit [expr {[lindex [dict get $clocks $clock] 0] - [dict get $uncertainty $clock -setup]}]
      set hold_limit [dict get $uncertainty $clock -hold]
      foreach corner $corners {
        if {![dict exists $liberty $corner]} {
          continue
        }
        set ports [dict get $liberty $corner]
        set early_ports {}
        if {[dict exists $early_liberty $corner]} {
          set early_ports [dict get $early_liberty $corner]
        }
        set kind [expr {$direction eq "input" ? "setup" : "clock-to-output"}]
        set bound ""
        set layout_value ""
        if {$direction eq "input"} {
          set shift [reference_latency $reference $corner $clock max]
          set arc [arc_value $ports $port setup_rising $clock_port {rise_constraint fall_constraint}]
          if {$arc eq ""} {
            if {$reaches || ($mode eq "shift" && $scan_port)} {
              fail "$lib_name has no setup arc from $port to $clock_port, which the layout times"
            }
            continue
          }
          set used [expr {$arc + $outside + $shift}]
          if {[dict exists $port_bounds $port]} {
            set bound [dict get $port_bounds $port]
            set used [expr {$used + [arc_value $ports $clock_port max_clock_tree_path "" cell_rise]}]
            set kind "setup, bounded"
          }

          # hold, from the early library against the minimum delay from its own reference
          set hold ""
          if {[dict size $early_ports]} {
            set hold [arc_value $early_ports $port hold_rising $clock_port {rise_constraint fall_constraint}]
          }
          if {$hold eq ""} {
            if {[dict size $early_ports] && $reaches && ([string match lane* $port] || ($mode eq "shift" && $scan_port))} {
              fail "$early_name has no hold arc from $port to $clock_port, which the layout times"
            }
          } elseif {![dict exists $sides min]} {
            fail "$sdc_name gives $port no minimum input delay on $clock"
          } else {
            lassign [dict get $sides min] inside early_reference
            set early [reference_latency $early_reference $corner $clock min]
            set hold_margin [expr {$inside + $early - $hold - $hold_limit}]
            if {$hold_margin < 0} {
              fail [format "%s hold at %s: arc %.1f ps against %.1f ps outside and %.1f ps of reference leaves %.1f ps" \
                $port $corner $hold $inside $early $hold_margin]
            }
            set key [list [interface_of $port] $direction $corner $clock hold]
            dict lappend rows $key [list $port $hold $inside $early $hold_limit $hold_margin ""]
          }
        } else {
          set shift [reference_latency $reference $corner $clock max]
          set load [expr {[dict exists $loads $port] ? [dict get $loads $port] : 0.0}]
          set arc [arc_value $ports $port rising_edge $clock_port {cell_rise cell_fall} $load]
          set arc_unloaded [arc_value $ports $port rising_edge $clock_port {cell_rise cell_fall} 0.0]
          if {$arc eq ""} {
            fail "$lib_name has no clock-to-output arc from $clock_port to $port"
            continue
          }
          set key [list $corner $clock]
          if {![dict exists $layout_output $key max]} {
            fail "the layout times no path from $clock to $port at $corner, which $lib_name has"
            set shortfall 0.0
          } else {
            set layout_value [dict get $layout_output $key max]
            set shortfall [expr {max(0.0, $layout_value - $arc_unloaded)}]
            dict set output_rows $port late [list $clock $arc_unloaded $layout_value]
          }
          set used [expr {$arc + $shortfall + $outside - $shift}]

          # hold, from the early clock-to-output against the minimum delay
          set early_arc ""
          if {[dict size $early_ports]} {
            set early_arc [arc_value $early_ports $port rising_edge $clock_port {cell_rise cell_fall} $load min]
            set early_unloaded [arc_value $early_ports $port rising_edge $clock_port {cell_rise cell_fall} 0.0 min]
            if {$early_arc eq ""} {
              fail "$early_name has no clock-to-output arc from $clock_port to $port"
            }
          }
          if {$early_arc ne "" && ![dict exists $sides min]} {
            fail "$sdc_name gives $port no minimum output delay on $clock"
          } elseif {$early_arc ne ""} {
            lassign [dict get $sides min] inside early_reference
            set early [reference_latency $early_reference $corner $clock min]
            set excess 0.0
            if {[dict exists $layout_output $key min]} {
              set layout_early [dict get $layout_output $key min]
              set excess [expr {max(0.0, $early_unloaded - $layout_early)}]
              dict set output_rows $port early [list $clock $early_unloaded $layout_early]
            } else {
              fail "the layout times no early path from $clock to $port at $corner, which $early_name has"
            }
            set hold_margin [expr {$early_arc - $excess + $inside - $early - $hold_limit}]
            if {$hold_margin < 0} {
              fail [format "%s output hold at %s: arc %.1f ps and %.1f ps outside against %.1f ps of reference leave %.1f ps" \
                $port $corner $early_arc $inside $early $hold_margin]
            }
            set layout_text [expr {[dict exists $output_rows $port early] ? [lindex [dict get $output_rows $port early] 2] : ""}]
            set hold_key [list [interface_of $port] $direction $corner $clock "output hold"]
            dict lappend rows $hold_key [list $port $early_arc $inside $early $hold_limit $hold_margin $layout_text]
          }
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
puts "view ps: input checks at the largest value of their tables, clock-to-output at the SDC load from the late"
puts "library for setup and from the early library for output hold; layout ps: arrival at the unloaded port"
puts "limit: the setup budget, or the hold uncertainty for hold rows"
if {[llength $unreached]} {
  puts "inputs that reach no timing endpoint, so have no arc: [join $unreached {, }]"
}

# clock-to-output of the view against the layout
# A difference is listed and not judged, because the budgets above already take the later figure for setup
# and the earlier one for hold.
puts ""
puts "clock-to-output at 0 fF (view tables extended below their first load) against the unloaded layout"
puts [format "%-18s %-8s %9s %9s %9s %9s %9s %9s %s" output clock "late" "layout" "diff" "early" "layout" "diff" state]
set early_outputs {}
set late_outputs {}
set largest_difference 0.0
set largest_port "-"
set largest_early 0.0
set largest_early_port "-"
foreach port [lsort -dictionary [dict keys $output_rows]] {
  set late_text [list - - -]
  set early_text [list - - -]
  set state ok
  set clock "-"
  if {[dict exists $output_rows $port late]} {
    lassign [dict get $output_rows $port late] clock arc layout_value
    set difference [expr {$arc - $layout_value}]
    set late_text [list [format %.1f $arc] [format %.1f $layout_value] [format %.1f $difference]]
    if {$difference < -$tolerance} {
      set state "view early"
      lappend early_outputs $port
    } elseif {$difference > $tolerance} {
      set state "view late"
    }
    if {abs($difference) > abs($largest_difference)} {
      set largest_difference $difference
      set largest_port $port
    }
  }
  if {[dict exists $output_rows $port early]} {
    lassign [dict get $output_rows $port early] clock arc layout_value
    set difference [expr {$arc - $layout_value}]
    set early_text [list [format %.1f $arc] [format %.1f $layout_value] [format %.1f $difference]]
    if {$difference > $tolerance} {
      lappend late_outputs $port
      set state [expr {$state eq "ok" ? "early view late" : "$state, early view late"}]
    }
    if {abs($difference) > abs($largest_early)} {
      set largest_early $difference
      set largest_early_port $port
    }
  }
  puts [format "%-18s %-8s %9s %9s %9s %9s %9s %9s %s" $port $clock {*}$late_text {*}$early_text $state]
}
puts [format "%d of %d outputs: late view earlier than the layout by more than %.1f ps, largest difference %.1f ps (%s)" \
  [llength $early_outputs] [dict size $output_rows] $tolerance $largest_difference $largest_port]
puts [format "%d of %d outputs: early view later than the layout by more than %.1f ps, largest difference %.1f ps (%s)" \
  [llength $late_outputs] [dict size $output_rows] $tolerance $largest_early $largest_early_port]

puts ""
if {[llength $failures]} {
  foreach failure $failures {
    puts $failure
  }
  puts "VIEWS FAIL: [llength $failures] items (ipfb_$view)"
  exit 1
}
puts "VIEWS PASS: ipfb_$view and its early library fit every budget of its SDC, their insertion delay is within $tolerance ps[expr {$abstract ? " and the LEF matches the final database" : ""}]"
