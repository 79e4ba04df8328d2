# Dead cells and undriven nets of a flat database

# Whether a net is read: an input pin of a cell or a port of the block
proc net_is_read {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Removes standard cells whose outputs are all unread, until none is left,
# and the nets left without pins; lists the cells in $report
proc remove_dead_cells {report} {
  set block [ord::get_db_block]
  set removed {}
  while {1} {
    set dead {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || ![string match CORE* [$master getType]]} {
        continue
      }
      set outputs 0
      set read 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && [net_is_read $net]} {
          set read 1
        }
      }
      if {$outputs > 0 && !$read} {
        lappend dead $inst
      }
    }
    if {[llength $dead] == 0} {
      break
    }
    foreach inst $dead {
      lappend removed "[$inst getName] [[$inst getMaster] getName]"
      odb::dbInst_destroy $inst
    }
  }
  set nets 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr nets
    }
  }
  set channel [open $report w]
  puts $channel "# [llength $removed] cells drive nothing in the flat design; $nets nets left without pins"
  foreach line [lsort $removed] {
    puts $channel $line
  }
  close $channel
  puts "dead cells: removed [llength $removed] cells and $nets nets"
}

# Stops on a net that is read but has no driver
proc check_driven_nets {} {
  set undriven {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || ![net_is_read $net]} {
      continue
    }
    set driven 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driven 1
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driven 1
      }
    }
    if {!$driven} {
      lappend undriven [$net getName]
    }
  }
  if {[llength $undriven] > 0} {
    error "undriven nets: [llength $undriven] nets are read but have no driver, such as [lrange $undriven 0 4]"
  }
}
