# The planned edits call these. Every net that gains or loses a pin is kept, so that its wires
# can be taken out and routed again.
set touched_nets {}
set new_cells {}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

proc eco_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no cell $name"
  }
  return $inst
}

proc eco_add_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  odb::dbInst_create [ord::get_db_block] $master $name
  lappend ::new_cells $name
}

proc eco_connect {cell pin net_name} {
  set net [eco_net $net_name]
  [[eco_cell $cell] findITerm $pin] connect $net
  lappend ::touched_nets $net_name
}

proc eco_reconnect {cell pin net_name} {
  set iterm [[eco_cell $cell] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched_nets [$old getName]
    $iterm disconnect
  }
  eco_connect $cell $pin $net_name
}

# The port's net keeps its name and pin. The driver of the port's new logic moves onto it, and
# the old driver, which the planner lists as dead, is left with no output net.
proc eco_drive_port {port net_name} {
  set port_net [eco_net $port]
  set new_net [eco_net $net_name]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  foreach iterm [$new_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set new_driver $iterm
    }
  }
  $new_driver disconnect
  $new_driver connect $port_net
  lappend ::touched_nets $port $net_name
}

proc eco_remove_cell {name} {
  set inst [eco_cell $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend ::touched_nets [$net getName]
    }
  }
  odb::dbInst_destroy $inst
}

