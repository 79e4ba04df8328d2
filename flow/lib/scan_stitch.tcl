# Scan stitching by clock leaf: one chain per scan_in/scan_out pair, one
# clock each, so that no chain changes clock and no lockup latch is needed
#
# The block's floorplan file gives the chain counts, clocks, ports and band
# height. Stitching runs on the built clock tree, and each flop is sorted by
# the place of the leaf buffer that clocks it, so that the flops of one leaf
# follow each other in a chain: a shift path inside a leaf sees almost no
# skew and needs no hold buffer. The registers of the first clock are cut
# into upright strips of equal count, one a chain; the second clock's
# registers form the last chain. Each chain climbs the left half of its
# strip and comes down the right half, band by band, so that it starts and
# ends near the south edge, where the scan pins lie. A synchronizer's first
# stage never ends a chain.
#
# The scan flop drives QN only, so each flop inverts its chain's data: the
# chain list gives each flop's position and the chain's inversion count.

# Place of the buffer that drives a clock leaf net, or of the flop itself
# where no buffer drives it
proc clock_leaf {net box} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match $::scan_buffer_pattern [[[$iterm getInst] getMaster] getName]]} {
      set leaf_box [[$iterm getInst] getBBox]
      return [list [$leaf_box xMin] [$leaf_box yMin]]
    }
  }
  return [list [$box xMin] [$box yMin]]
}

# The port that clocks a register, through clock gates and buffers
proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "scan stitch: clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match $::scan_clock_gate_pattern $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match $::scan_buffer_pattern $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "scan stitch: clock net [$net getName] driven by $master"
    }
  }
  error "scan stitch: clock of [$net getName] not found in 16 levels"
}

# Serpentine order of one strip: up the left half, down the right half
proc band_order {flops band_height ascending} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {$y / $band_height}]
    if {!$ascending} {
      set band [expr {-$band}]
    }
    set x_key [expr {($band % 2 == 0) ? $x : -$x}]
    lappend keyed [list $band $x_key $inst]
  }
  # Tcl's lsort is stable: sorting by x, then by band, keeps x order in a band
  set ordered [lsort -integer -index 1 $keyed]
  set result {}
  foreach item [lsort -integer -index 0 $ordered] {
    lappend result [lindex $item 2]
  }
  return $result
}

proc strip_order {flops band_height} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set left [lrange $by_x 0 [expr {$half - 1}]]
  set right [lrange $by_x $half end]
  return [concat [band_order $left $band_height 1] [band_order $right $band_height 0]]
}

# A synchronizer's first stage moves away from the chain's end
proc keep_off_end {chain} {
  set last [lindex $chain end]
  if {![string match $::scan_chain_end_avoid [$last getName]]} {
    return $chain
  }
  set index [expr {[llength $chain] - 1}]
  while {$index > 0 && [string match $::scan_chain_end_avoid [[lindex $chain $index] getName]]} {
    incr index -1
  }
  if {$index == 0} {
    error "scan stitch: every flop of a chain is a synchronizer first stage"
  }
  set other [lindex $chain $index]
  return [lreplace [lreplace $chain $index $index $last] end end $other]
}

# The flop's output net, made where the flop drives nothing
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

# A name that matches one of several patterns
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Stitches the chains and writes the chain list
proc stitch_scan_chains {} {
  global scan_clk_chains scan_ring_chain scan_chain_clocks scan_band_height scan_in_port \
    scan_out_port scan_port_buffer block_top
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set clk_chains $scan_clk_chains
  set ring_chain $scan_ring_chain
  lassign $scan_chain_clocks clk_clock ring_clock
  set band_height [expr {round($scan_band_height * $dbu)}]


  # Scan flops by clock
  set by_clock [dict create $clk_clock {} $ring_clock {}]
  set unscanned {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match $::scan_flop_pattern $master]} {
      set clock [clock_source [[$inst findITerm CLK] getNet]]
      if {![dict exists $by_clock $clock]} {
        error "scan stitch: [$inst getName] is clocked by $clock"
      }
      set box [$inst getBBox]
      set leaf [clock_leaf [[$inst findITerm CLK] getNet] $box]
      dict lappend by_clock $clock [list $inst {*}$leaf [$box xMin] [$box yMin]]
    } elseif {[string match $::scan_flop_falling_pattern $master]} {
      error "scan stitch: falling-edge scan flop [$inst getName]"
    } elseif {[matches_any $master $::scan_unscanned_patterns]} {
      lappend unscanned [$inst getName]
    }
  }

  set chains {}
  # Sorting by the flop's own place first keeps that order among the flops
  # of one leaf through the later stable sorts by leaf place
  set clk_flops [lsort -integer -index 1 [lsort -integer -index 3 [dict get $by_clock $clk_clock]]]
  set total [llength $clk_flops]
  if {$total < $clk_chains} {
    error "scan stitch: $total $clk_clock scan flops"
  }
  for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set first [expr {$chain * $total / $clk_chains}]
    set last [expr {($chain + 1) * $total / $clk_chains - 1}]
    lappend chains [keep_off_end [strip_order [lrange $clk_flops $first $last] $band_height]]
  }
  set ring_flops [dict get $by_clock $ring_clock]
  if {![llength $ring_flops]} {
    error "scan stitch: no $ring_clock scan flop"
  }
  lappend chains [keep_off_end [strip_order [lsort -integer -index 3 $ring_flops] $band_height]]


  # Stitch: SI takes the previous flop's QN; scan_out leaves its tie cell
  set tie_nets {}
  set list_file [open $::env(FLOW_OUT)/reports/5_scan_chains.txt w]
  puts $list_file "# Scan chains of $block_top, written by flow/lib/scan_stitch.tcl"
  puts $list_file "# chain <i> clock <name> length <n> inversions <n>; then one flop a line, scan_in side first"
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    set clock [expr {$chain == $ring_chain ? $ring_clock : $clk_clock}]

    set in_port [$block findBTerm "$scan_in_port\[$chain\]"]
    set out_port [$block findBTerm "$scan_out_port\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "scan stitch: no port $scan_in_port or $scan_out_port \[$chain\]"
    }
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
      $in_port connect $in_net
    }

    # Every port has a buffer. Where placement gave scan_in one, the chain
    # starts at its output; otherwise scan_in gets one at its pin, which
    # detailed placement legalizes with the tree's cells.
    set port_buffer ""
    foreach iterm [$in_net getITerms] {
      if {[string match $::scan_buffer_pattern [[[$iterm getInst] getMaster] getName]] && [llength [$in_net getITerms]] == 1} {
        set port_buffer [$iterm getInst]
      }
    }
    if {$port_buffer ne ""} {
      set buffered [[$port_buffer findITerm Y] getNet]
      if {$buffered eq "NULL"} {
        set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
        [$port_buffer findITerm Y] connect $buffered
      }
    } else {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_port_buffer] "scan_in_buffer_$chain"]
      set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
      [$buffer findITerm A] connect $in_net
      [$buffer findITerm Y] connect $buffered
      set pin_box [$in_port getBBox]
      set core [$block getCoreArea]
      set x [expr {max([$core xMin], min([$core xMax] - 1000, [$pin_box xMin]))}]
      set y [expr {max([$core yMin], min([$core yMax] - 1000, [$pin_box yMin]))}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    set previous $buffered
    foreach inst $flops {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [output_net $inst]
    }

    # The RTL ties scan_out low, through a port buffer or directly. The chain's
    # last flop takes the tie's place: at the port buffer's input where there is
    # one, so that the port keeps its buffer; else the port gets a buffer of its
    # own at its pin, since a port must not meet logic directly. A tie cell
    # left driving nothing goes.
    set port_net [$out_port getNet]
    set port_driver ""
    if {$port_net ne "NULL"} {
      foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set port_driver [$iterm getInst]
        }
      }
    }
    if {$port_driver ne "" && [string match $::scan_buffer_pattern [[$port_driver getMaster] getName]]} {
      set tie_net [[$port_driver findITerm A] getNet]
      [$port_driver findITerm A] disconnect
      [$port_driver findITerm A] connect $previous
    } else {
      set tie_net $port_net
      $out_port disconnect
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_port_buffer] "scan_out_buffer_$chain"]
      set buffered [odb::dbNet_create $block "scan_out_buffered_$chain"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $buffered
      $out_port connect $buffered
      set pin_box [$out_port getBBox]
      set core [$block getCoreArea]
      set x [expr {max([$core xMin], min([$core xMax] - 1000, [$pin_box xMin]))}]
      set y [expr {max([$core yMin], min([$core yMax] - 1000, [$pin_box yMin]))}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    if {$tie_net ne "NULL"} {
      lappend tie_nets $tie_net
    }

    puts $list_file "chain $chain clock $clock length [llength $flops] inversions [llength $flops]"
    foreach inst $flops {
      puts $list_file [$inst getName]
    }
    puts "scan stitch: chain $chain, $clock, [llength $flops] flops"
  }
  close $list_file

  # Tie cells and nets that drive nothing now
  foreach net [lsort -unique $tie_nets] {
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set master [[[$iterm getInst] getMaster] getName]
        if {![string match $::scan_tie_pattern $master]} {
          error "scan stitch: scan_out was driven by $master, not a tie cell"
        }
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $net
      puts "scan stitch: tie net removed with [llength $ties] tie cell"
    }
  }

  puts "scan stitch: [llength $unscanned] registers without a scan twin: [join $unscanned {, }]"
}
