set ::clock_tree_built 1
read_db $::env(INPUT_DB)

set corner $::env(VIEW_CORNER)
set process [dict get {slow SS fast FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set views $::env(VIEWS_DIR)
file mkdir $views

# one corner per session
# With several corners loaded the fast view takes the slow clock-to-output, so each view has a session.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach vt {L R SL} {
  foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${date}.lib*]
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
# the parasitics are in.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_timing_model -library_name ipfb_$corner $views/ipfb_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ipfb.lef
  write_sdc -no_timestamp $views/ipfb.sdc
}
