# the kit's cell libraries for one process corner
# The falling arc of the ICG cells carries the condition (ENA) + (!ENA * SE), which disables the default
# arc once SE is held at 1, so a clock gate held open by test_mode passes no rising edge and the shift mode
# loses the whole core_clk domain. Sign-off reads a copy of the sequential libraries without that condition,
# and so do the views and the scripts that time them. The copies go to LIBERTY_COPY_DIR.
proc cell_liberty {group vt process} {
  set dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
  set path [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_[dict get $dates $group].lib*]
  if {$group ne "SEQ"} {
    return $path
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} {
    error "no clock gate arc to mend in $path"
  }
  file mkdir $::env(LIBERTY_COPY_DIR)
  set copy [file join $::env(LIBERTY_COPY_DIR) [file tail $path]]
  set scratch $copy.[pid]
  set handle [open $scratch w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $scratch $copy
  return $copy
}
