read_db $::env(CHECK_DB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {L R SL} {
  foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${date}.lib*]
  }
}
foreach macro {fakeregfile_32x46 fakeregfile_64x64 fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_spef $::env(CHECK_SPEF)

# pin capacitance in the Liberty view
set view_cap {}
set handle [open $::env(CHECK_LIB)]
set text [read $handle]
close $handle
foreach {match name cap} [regexp -all -inline {pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{[^{}]*?capacitance\s*:\s*([0-9.eE+-]+)} $text] {
  dict set view_cap $name $cap
}
if {![dict size $view_cap]} {
  error "no pin capacitance found in $::env(CHECK_LIB)"
}

# port nets
# The reach is the Manhattan distance from the middle of the pin to the farthest cell pin on the net.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set scene [sta::cmd_scene]
puts [format "%-18s %-6s %9s %9s %9s %9s  %s" port dir "reach um" "wire fF" "pins fF" "view fF" cells]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
    continue
  }
  set sta_net [get_nets [$net getName]]
  set wire [expr {[sta::Net_wire_capacitance $sta_net $scene max] * 1e15}]
  set pins [expr {[sta::Net_pin_capacitance $sta_net $scene max] * 1e15}]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set reach 0.0
  set cells {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found cell_x cell_y
    set reach [expr {max($reach, (abs($cell_x - $x) + abs($cell_y - $y)) / double($dbu))}]
    lappend cells [[$iterm getInst] getName]
  }
  if {![dict exists $view_cap $name]} {
    error "the view has no pin $name"
  }
  puts [format "%-18s %-6s %9.1f %9.2f %9.2f %9.3f  %s" $name [string tolower [$bterm getIoType]] $reach $wire $pins \
    [dict get $view_cap $name] [join $cells]]
}
