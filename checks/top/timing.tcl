set way $::env(TOP_WAY)
set corner $::env(TOP_CORNER)
set mode $::env(TOP_MODE)
set views $::env(TOP_VIEWS_DIR)
set work $::env(TOP_WORK_DIR)
set process [dict get {slow SS fast FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

proc need {path} {
  if {![file readable $path]} {
    puts "ERROR: cannot read $path"
    exit 1
  }
  return $path
}

# libraries, one corner a session
suppress_msg 1212
source [file join [file dirname [file normalize [info script]]] .. .. flow cell_liberty.tcl]
foreach vt {L R SL} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [need [cell_liberty $group $vt $process]]
  }
}
if {$way eq "abstract"} {
  read_liberty [need $views/ipfb_${mode}_$corner.lib]
  read_liberty -min [need $views/ipfb_${mode}_${corner}_early.lib]
} else {
  foreach macro {fakeregfile_32x46 fakeregfile_64x64 fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
    read_liberty [need $lib_dir/$macro.lib]
  }
  read_verilog [need $views/final.v]
}

# netlist and parasitics
read_verilog [need $work/ipfb_top_routed.v]
link_design ipfb_top
# OpenSTA keeps one parasitic network per flat net, so the block's port nets and the top nets that meet them
# are read again last, joined across the block pins, in place of their two halves.
if {$way eq "flat"} {
  read_spef -path u_ipfb [need $views/final.spef]
}
read_spef [need $work/ipfb_top.spef]
if {$way eq "flat"} {
  read_spef [need $work/ipfb_joined.spef]
}
read_sdc [need $::env(TOP_SDC)]
report_parasitic_annotation
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }

# ports of the block
set ports {}
set file [open [need $work/ports.txt]]
while {[gets $file line] >= 0} {
  lassign $line name direction clock
  lappend ports $name $direction $clock
}
close $file

set out [open $work/${way}_${mode}_$corner.txt w]
proc worst {pin side {to 0}} {
  if {$to} {
    set ends [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -sort_by_slack]
  } else {
    set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -sort_by_slack]
  }
  set found {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack eq "" || $slack eq "INF"} continue
    if {![llength $found] || $slack < [lindex $found 0]} {
      set found [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
        [get_property [get_property $end endpoint_clock] full_name]]
    }
  }
  return $found
}

# slack per port
# An input of the abstract ends at the block pin, so its paths are found by their endpoint. Every other path
# passes the pin on its way.
proc measure {out label ports way} {
  foreach {name direction clock} $ports {
    set pin [get_pins -quiet u_ipfb/$name]
    if {![llength $pin]} {
      puts $out "missing $name"
      continue
    }
    set to [expr {$way eq "abstract" && $direction eq "input"}]
    foreach side {max min} check {setup hold} {
      set found [worst $pin $side $to]
      if {![llength $found]} {
        puts $out "$label $name $check none"
      } else {
        puts $out "$label $name $check [format %.2f [lindex $found 0]] [lrange $found 1 end]"
      }
    }
  }
}
measure $out slack $ports $way

# drivers without parasitics
set kind ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set kind [expr {$partial eq "" ? "unannotated" : "partial"}]
  } elseif {[regexp {^ (\S+)$} $line -> pin] && $kind ne ""} {
    puts $out "$kind $pin"
  }
}

# ports with no load or driver in the block
if {$way eq "flat"} {
  foreach {name direction clock} $ports {
    set inner 0
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet u_ipfb/$name]] {
      if {[get_full_name $pin] ne "u_ipfb/$name"} { incr inner }
    }
    if {!$inner} { puts $out "unused $name" }
  }
}

# derate experiments on the abstract
# The views carry the block's derates, so the top leaves the block's arcs underated. The same top is timed
# again with the top's derates on the block's arcs as well, and then on its timing checks too, to show what
# derating the block twice costs.
if {$way eq "abstract"} {
  set block [get_lib_cells */ipfb]
  set_timing_derate -early 0.95 -cell_delay $block
  set_timing_derate -late 1.05 -cell_delay $block
  measure $out derated $ports $way
  set_timing_derate -early 0.95 -cell_check $block
  set_timing_derate -late 1.05 -cell_check $block
  measure $out checks $ports $way
}

puts $out "end [expr {[llength $ports] / 3}] ports"
close $out
puts "TIMING DONE $way $mode $corner"
