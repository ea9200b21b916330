set domains {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 pclk}

proc lookup {dictionary key fallback} {
  if {[dict exists $dictionary {*}$key]} {
    return [dict get $dictionary {*}$key]
  }
  return $fallback
}

proc stop {message} {
  puts stderr "clock_figures.tcl: $message"
  exit 1
}

# inputs
if {![info exists ::env(CHECK_DB)]} {
  stop "CHECK_DB is not set"
}
set inputs [list $::env(CHECK_DB)]
set spef ""
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set spef $::env(CHECK_SPEF)
  lappend inputs $spef
}
set tables {}
if {[info exists ::env(CHECK_POWER)]} {
  set tables $::env(CHECK_POWER)
  lappend inputs {*}$tables
}
foreach file $inputs {
  if {![file isfile $file] || ![file readable $file]} {
    stop "cannot read $file"
  }
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$::env(CHECK_DB) holds no block"
}
set micron [$block getDbUnitsPerMicron]

# clock nets
# A net belongs to a domain when it reaches the domain's port back through buffers, inverters and clock gates.
set roots {}
proc clock_root {net} {
  global roots
  set name [$net getName]
  if {[dict exists $roots $name]} {
    return [dict get $roots $name]
  }
  dict set roots $name ""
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
    if {$input ne "" && [$input getNet] ne "NULL"} {
      set root [clock_root [$input getNet]]
    }
  }
  dict set roots $name $root
  return $root
}

set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set root [clock_root $net]
  if {$root in $domains} {
    dict lappend clock_nets $root $net
  }
}
foreach domain $domains {
  if {![dict exists $clock_nets $domain]} {
    stop "no net reaches the clock port $domain"
  }
}

# tree cells and sinks
proc cell_class {master} {
  if {[string match ICG* $master]} {
    return gate
  } elseif {[string match INV* $master]} {
    return inverter
  } elseif {[regexp {^(BUF|HB)} $master]} {
    return buffer
  }
  return ""
}
set cells {}
set sinks {}
set others {}
foreach domain $domains {
  foreach kind {register macro other} {
    dict set sinks $domain,$kind 0
  }
  foreach net [dict get $clock_nets $domain] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && $driver ne ""} {
      set inst [$driver getInst]
      if {[cell_class [[$inst getMaster] getName]] ne ""} {
        dict lappend cells $domain $inst
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[cell_class [$master getName]] ne "" && $pin in {A CLK}} {
        continue
      }
      if {[$master isBlock]} {
        dict incr sinks $domain,macro
      } elseif {$pin eq "CLK"} {
        dict incr sinks $domain,register
      } else {
        dict incr sinks $domain,other
        lappend others "[$inst getName]/$pin on [$net getName]"
      }
    }
  }
}

# routed wire by layer
proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set lengths {}
  set last ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set last ""
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {$last ne ""} {
        dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) \
          + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return $lengths
}

# estimated wire
# Half perimeter and rectilinear spanning tree over the pin centres. The Steiner length lies between the two,
# and no lower than two thirds of the spanning tree.
proc pin_points {net} {
  set points {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}
proc half_perimeter {points} {
  if {[llength $points] < 2} {
    return 0
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]}
}
proc spanning_tree {points} {
  set count [llength $points]
  if {$count < 2} {
    return 0
  }
  lassign [lindex $points 0] x y
  set distances {}
  for {set index 1} {$index < $count} {incr index} {
    lassign [lindex $points $index] px py
    lappend distances [expr {abs($px - $x) + abs($py - $y)}]
  }
  set rest [lrange $points 1 end]
  set total 0
  while {[llength $rest]} {
    set best 0
    for {set index 1} {$index < [llength $rest]} {incr index} {
      if {[lindex $distances $index] < [lindex $distances $best]} {
        set best $index
      }
    }
    incr total [lindex $distances $best]
    lassign [lindex $rest $best] x y
    set rest [lreplace $rest $best $best]
    set distances [lreplace $distances $best $best]
    set index 0
    foreach point $rest {
      lassign $point px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < [lindex $distances $index]} {
        lset distances $index $distance
      }
      incr index
    }
  }
  return $total
}

set routed {}
set layers {}
set unrouted {}
foreach domain $domains {
  foreach net [dict get $clock_nets $domain] {
    set points [pin_points $net]
    dict incr estimate $domain,hpwl [half_perimeter $points]
    dict incr estimate $domain,tree [spanning_tree $points]
    set lengths [routed_length $net]
    if {$lengths eq ""} {
      dict lappend unrouted $domain [$net getName]
      continue
    }
    dict for {layer length} $lengths {
      dict incr routed $domain,$layer $length
      if {$layer ni $layers} {
        lappend layers $layer
      }
    }
  }
}
set routed_mode [expr {[llength $layers] > 0}]
if {$routed_mode} {
  dict for {domain names} $unrouted {
    stop "$domain has [llength $names] clock nets without routed wire in a routed database: [lrange $names 0 4]"
  }
}
set layer_order {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getName] in $layers} {
    lappend layer_order [$layer getName]
  }
}

# parasitics
# Only the name map and the total capacitance of each net are read.
set capacitance {}
if {$spef ne ""} {
  set clock_names {}
  foreach domain $domains {
    foreach net [dict get $clock_nets $domain] {
      dict set clock_names [string map {\\ {}} [$net getName]] $domain
    }
  }
  set names {}
  set section ""
  set file [open $spef]
  set line_number 0
  set unit ""
  while {[gets $file line] >= 0} {
    incr line_number
    if {[string match {\*C_UNIT *} $line]} {
      set unit $line
      continue
    }
    if {[string match {\*NAME_MAP*} $line]} {
      set section map
      continue
    }
    if {[string match {\*D_NET *} $line]} {
      set section net
      if {![regexp {^\*D_NET (\S+) (\S+)$} $line -> key total] || ![string is double -strict $total]} {
        close $file
        stop "$spef line $line_number: cannot read '$line'"
      }
      set name [string map {\\ {}} [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]]
      if {[dict exists $clock_names $name]} {
        set domain [dict get $clock_names $name]
        dict set capacitance $domain [expr {[lookup $capacitance [list $domain] 0.0] + $total}]
        dict unset clock_names $name
      }
      continue
    }
    if {$section eq "map" && [string match {\**} $line]} {
      if {![regexp {^(\*\d+) (\S+)$} $line -> key name]} {
        set section ""
        continue
      }
      dict set names $key $name
    }
  }
  close $file
  if {[dict size $clock_names]} {
    stop "$spef has no D_NET for [dict size $clock_names] clock nets, such as [lindex [dict keys $clock_names] 0]"
  }
  if {$unit ne "*C_UNIT 1 PF"} {
    stop "$spef does not give capacitance in pF"
  }
}

# power tables
# The switching power of a net is booked on its driver, so the tree's cells carry the power of the clock wires
# and of the clock pins they drive. The port nets have no driving cell and are left out.
set power {}
foreach table $tables {
  set wanted {}
  foreach domain $domains {
    foreach inst [dict get $cells $domain] {
      dict set wanted [string map {\\ {}} [$inst getName]] [list $domain [[$inst getMaster] getName]]
    }
  }
  set file [open $table]
  gets $file header
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    close $file
    stop "$table line 1: unexpected header '$header'"
  }
  set line_number 1
  while {[gets $file line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      close $file
      stop "$table line $line_number: cannot read '$line'"
    }
    lassign $fields name cell internal switching leakage total
    foreach value [list $internal $switching $leakage $total] {
      if {![string is double -strict $value]} {
        close $file
        stop "$table line $line_number: cannot read '$line'"
      }
    }
    if {![dict exists $wanted $name]} {
      continue
    }
    lassign [dict get $wanted $name] domain master
    if {$cell ne $master} {
      close $file
      stop "$table line $line_number: $name is $cell there and $master in the database"
    }
    foreach kind {internal switching leakage total} {
      dict set power $table $domain $kind [expr {[lookup $power [list $table $domain $kind] 0.0] + [set $kind]}]
    }
    dict unset wanted $name
  }
  close $file
  if {[dict size $wanted]} {
    stop "$table has no line for [dict size $wanted] clock tree cells, such as [lindex [dict keys $wanted] 0]"
  }
}

# report
proc area {inst} {
  global micron
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}
}
proc microns {value} {
  global micron
  expr {double($value) / $micron}
}

puts "Clock tree figures from flow/clock_figures.tcl"
puts "database $::env(CHECK_DB)"
if {$routed_mode} {
  puts "wire: routed wire of the clock nets in the database, by layer, and pin-centre estimates"
} else {
  puts "wire: the database has no routed clock wire; lengths are pin-centre estimates only"
}
if {$spef ne ""} {
  puts "parasitics $spef (total net capacitance only)"
} else {
  puts "parasitics: none read"
}
if {[llength $tables]} {
  puts "power tables: [join $tables {, }]"
} else {
  puts "power tables: none read, power not reported"
}
puts ""

puts [format "%-9s %6s %9s %7s %7s %8s %9s %9s %9s %6s %9s" domain nets registers macros other \
  buffers "area um2" inverters "area um2" gates "area um2"]
set totals {}
foreach domain $domains {
  set counts {buffer 0 inverter 0 gate 0}
  set areas {buffer 0.0 inverter 0.0 gate 0.0}
  foreach inst [dict get $cells $domain] {
    set class [cell_class [[$inst getMaster] getName]]
    dict incr counts $class
    dict set areas $class [expr {[dict get $areas $class] + [area $inst]}]
  }
  set row [list [llength [dict get $clock_nets $domain]] [dict get $sinks $domain,register] \
    [dict get $sinks $domain,macro] [dict get $sinks $domain,other] [dict get $counts buffer] \
    [dict get $areas buffer] [dict get $counts inverter] [dict get $areas inverter] [dict get $counts gate] \
    [dict get $areas gate]]
  puts [format "%-9s %6d %9d %7d %7d %8d %9.2f %9d %9.2f %6d %9.2f" $domain {*}$row]
  set index 0
  foreach value $row {
    dict set totals $index [expr {[lookup $totals [list $index] 0] + $value}]
    incr index
  }
}
puts [format "%-9s %6d %9d %7d %7d %8d %9.2f %9d %9.2f %6d %9.2f" total {*}[dict values $totals]]
foreach line $others {
  puts "other sink: $line"
}
puts ""

# cells by master
puts [format "%-9s %-24s %6s %9s" domain master count "area um2"]
foreach domain $domains {
  set masters {}
  foreach inst [dict get $cells $domain] {
    set master [[$inst getMaster] getName]
    dict incr masters $master,count
    dict set masters $master,area [expr {[lookup $masters [list $master,area] 0.0] + [area $inst]}]
  }
  foreach key [lsort [dict keys $masters *,count]] {
    set master [lindex [split $key ,] 0]
    puts [format "%-9s %-24s %6d %9.2f" $domain $master [dict get $masters $key] [dict get $masters $master,area]]
  }
}
puts ""

# wire
set heading [format "%-9s" domain]
if {$routed_mode} {
  foreach layer $layer_order {
    append heading [format " %9s" "$layer um"]
  }
  append heading [format " %10s" "routed um"]
}
append heading [format " %10s %10s" "hpwl um" "mst um"]
if {$spef ne ""} {
  append heading [format " %8s" "cap pF"]
}
puts $heading
set totals {}
foreach domain $domains {
  set row {}
  if {$routed_mode} {
    set sum 0
    foreach layer $layer_order {
      set length [lookup $routed [list $domain,$layer] 0]
      lappend row [microns $length]
      incr sum $length
    }
    lappend row [microns $sum]
  }
  lappend row [microns [dict get $estimate $domain,hpwl]] [microns [dict get $estimate $domain,tree]]
  if {$spef ne ""} {
    lappend row [dict get $capacitance $domain]
  }
  set line [format "%-9s" $domain]
  set index 0
  foreach value $row {
    append line [format [expr {$spef ne "" && $index == [llength $row] - 1 ? " %8.3f" : " %9.1f"}] $value]
    dict set totals $index [expr {[lookup $totals [list $index] 0.0] + $value}]
    incr index
  }
  puts $line
}
set line [format "%-9s" total]
set index 0
foreach value [dict values $totals] {
  append line [format [expr {$spef ne "" && $index == [dict size $totals] - 1 ? " %8.3f" : " %9.1f"}] $value]
  incr index
}
puts $line
puts "(hpwl: half perimeter of each net's pins; mst: rectilinear spanning tree of the same pins)"

# power
foreach table $tables {
  puts ""
  puts "clock tree power, mW, from $table"
  puts [format "%-9s %6s %10s %10s %10s %10s" domain cells internal switching leakage total]
  set totals {}
  foreach domain $domains {
    set row [list [llength [dict get $cells $domain]]]
    foreach kind {internal switching leakage total} {
      lappend row [expr {1e3 * [lookup $power [list $table $domain $kind] 0.0]}]
    }
    puts [format "%-9s %6d %10.4f %10.4f %10.4f %10.4f" $domain {*}$row]
    set index 0
    foreach value $row {
      dict set totals $index [expr {[lookup $totals [list $index] 0] + $value}]
      incr index
    }
  }
  puts [format "%-9s %6d %10.4f %10.4f %10.4f %10.4f" total {*}[dict values $totals]]
}
