set ::clock_tree_built 1
read_db $::env(INPUT_DB)

set mode $::env(SIGNOFF_MODE)
set corner $::env(VIEW_CORNER)
set name ipfb_${mode}_$corner
set process [dict get {slow SS fast FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set views $::env(VIEWS_DIR)
file mkdir $views

# one corner per session
# With several corners loaded the fast view takes the slow clock-to-output, and the SDC would pick its
# reference registers over both corners, so each corner has a session of its own.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source [file join [file dirname [info script]] cell_liberty.tcl]
set cells {}
foreach vt {L R SL} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend cells [cell_liberty $group $vt $process]
  }
}
set macros {}
foreach macro {fakeregfile_32x46 fakeregfile_64x64 fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
  lappend macros $lib_dir/$macro.lib
}

# derates folded into the libraries
# write_timing_model sets the derates of the SDC aside, so the cell delays come from copies of the libraries
# scaled by them, late for max and early for min. Slews and timing checks keep their library values.
set work $::env(LIBERTY_COPY_DIR)
set derate [file join [file dirname [info script]] views_derate.py]
foreach {side cell_factor macro_factor} {late 1.05 1.10 early 0.95 0.90} {
  set paths [exec python3 $derate scale --factor $cell_factor --suffix $side --out $work/$side {*}$cells]
  lappend paths {*}[exec python3 $derate scale --factor $macro_factor --suffix $side --out $work/$side {*}$macros]
  foreach path $paths {
    if {$side eq "late"} {
      read_liberty $path
    } else {
      read_liberty -min $path
    }
  }
}

# parasitics of the final layout, or the global routes before it exists
proc read_parasitics {} {
  if {[info exists ::env(SPEF_FILE)] && [file exists $::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -global_routing
  }
}
read_parasitics

# The SDC picks the reference register of each port budget by the arrivals that it sees, so it is read once
# the parasitics are in. SIGNOFF_MODE gives the constraints of sign-off in that mode, with the test pins held.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $views/$name.sdc

# The model counts the SDC load of each output into its clock-to-output delay and then adds the load of the
# top, so the outputs are unloaded. The reduced parasitics keep the load of the first timing, so they are
# read again.
set_load 0 [all_outputs]
read_parasitics
unset_timing_derate

# port capacitance at its minimum
# The model gives each pin the larger load of its block net, and the top's hold timing wants the smaller.
set caps [open $work/port_caps.txt w]
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  set net [sta::find_net $port_name]
  if {$net eq "NULL"} {
    continue
  }
  puts $caps "$port_name [expr {1e15 * [$net capacitance [sta::cmd_scene] min]}]"
}
close $caps

# the top's clock ports reach the clock pins with a few picoseconds of transition
set_input_transition 5 [all_inputs]

# wire derates
write_sdf -digits 6 -no_timestamp $work/wires_in.sdf
puts [exec python3 $derate nets --early 0.95 --late 1.05 $work/wires_in.sdf $work/wires.sdf]
read_sdf $work/wires.sdf
file delete $work/wires_in.sdf

# The check arcs of a model are scalars, taken at the transition of its input ports. A model is written at
# each transition and the checks are joined into tables over the transition at the pin.
set slews {5 20 40 80}
set models {}
foreach slew $slews {
  set_input_transition $slew [all_inputs -no_clocks]
  write_timing_model -library_name $name $work/${name}_$slew.lib
  lappend models $work/${name}_$slew.lib
}

# A model holds the latest arrival of each output only. Its hold arcs come from a model with every delay
# annotated at its early value.
write_sdf -digits 6 -no_timestamp $work/early_in.sdf
puts [exec python3 $derate early $work/early_in.sdf $work/early.sdf]
read_sdf $work/early.sdf
file delete $work/early_in.sdf $work/early.sdf
write_timing_model -library_name ${name}_early $work/${name}_early_model.lib
puts [exec python3 $derate merge --name $name --slews {*}$slews --libs {*}$models \
  --early $work/${name}_early_model.lib --caps $work/port_caps.txt --out $views/$name.lib --out-early $views/${name}_early.lib]

if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ipfb.lef
}
