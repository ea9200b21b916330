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
foreach vt {L R SL} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [cell_liberty $group $vt $process]
  }
}
foreach macro {fakeregfile_32x46 fakeregfile_64x64 fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# parasitics of the final layout, or the global routes before it exists
if {[info exists ::env(SPEF_FILE)] && [file exists $::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
}

# The SDC picks the reference register of each port budget by the arrivals that it sees, so it is read once
# the parasitics are in. SIGNOFF_MODE gives the constraints of sign-off in that mode, with the test pins held.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_timing_model -library_name $name $views/$name.lib
write_sdc -no_timestamp $views/$name.sdc

if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ipfb.lef
}
