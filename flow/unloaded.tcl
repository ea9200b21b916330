proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# drivers left without a load
# Moving a scan pin to another net can leave the buffer that placement repair put ahead of it with nothing to
# drive (place2742 on run r8), or the tie cell that held a scan output low. Such a cell is removed with its
# net, and so is each buffer or inverter above it that is then left without a load.
proc remove_unloaded_drivers {block net_names} {
  set removed 0
  foreach name $net_names {
    set net [$block findNet $name]
    while {$net ne "NULL" && [net_loads $net] == 0} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match TIE* $master]} {
        set input NULL
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set input [[$inst findITerm A] getNet]
      } else {
        break
      }
      puts "unloaded: removed [$inst getName] and [$net getName]"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set net $input
    }
  }
  return $removed
}

# every cell must drive a load
proc check_unloaded_cells {block} {
  set unloaded {}
  foreach inst [$block getInsts] {
    set outputs [lmap iterm [$inst getITerms] {
      expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    if {[llength $outputs] == 0} {
      continue
    }
    if {[tcl::mathop::+ {*}[lmap net $outputs {net_loads $net}]] == 0} {
      lappend unloaded [$inst getName]
    }
  }
  if {[llength $unloaded]} {
    error "[llength $unloaded] cells drive no load: [lrange $unloaded 0 19]"
  }
}
