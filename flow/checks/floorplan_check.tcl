# Placed design and flow settings against the floorplan and scan targets

set failures 0
set not_run 0

proc report {verdict name text} {
    puts [format "%-7s %-18s %s" $verdict $name $text]
    if {$verdict eq "FAIL"} {
        incr ::failures
    } elseif {$verdict eq "NOT RUN"} {
        incr ::not_run
    }
}

proc verdict {passed} {
    return [expr {$passed ? "PASS" : "FAIL"}]
}

# Inputs
foreach key {PLACED_ODB FLOORPLAN_ODB FLOW_LIB_DIR FLOW_SETUP} {
    if {![info exists ::env($key)] || ![file exists $::env($key)]} {
        report FAIL inputs "$key is not set or does not exist"
        puts "floorplan check: $failures failed"
        exit 1
    }
}

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set floorplan_block [[$floorplan_db getChip] getBlock]
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc microns {value} {
    return [expr {$value / $::dbu}]
}

# Starting utilization
# Cells, taps and macros over the core, as placed at the floorplan.
set target_utilization 54.0
set used_area 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set core_area [expr {double([$floorplan_core dx]) * [$floorplan_core dy]}]
set utilization [expr {100.0 * $used_area / $core_area}]
report [verdict [expr {abs($utilization - $target_utilization) <= 1.0}]] utilization \
    [format "%.1f%% at the floorplan, target %.0f%% within 1 point" $utilization $target_utilization]

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
report [verdict [expr {abs($aspect / 1.4 - 1.0) <= 0.02}]] outline \
    [format "%.2f x %.2f um, aspect %.3f, target 1.4 within 2%%" \
        [microns [$die dx]] [microns [$die dy]] $aspect]

# Macros
proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

proc inside {inner outer} {
    return [expr {[$inner xMin] >= [$outer xMin] && [$inner yMin] >= [$outer yMin] &&
                  [$inner xMax] <= [$outer xMax] && [$inner yMax] <= [$outer yMax]}]
}

set macros [macro_instances]
set outside {}
foreach macro $macros {
    if {![inside [$macro getBBox] $core]} {
        lappend outside [$macro getName]
    }
}
report [verdict [expr {[llength $macros] == 8 && ![llength $outside]}]] macros_in_core \
    "[llength $macros] macros, target 8; outside the core: [expr {[llength $outside] ? $outside : "none"}]"

# Keep-outs
# Rows stop 2 um short of every macro, so no cell may lie in that ring.
set keep_out [expr {round(2.0 * $dbu)}]
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $keep_out}]
    set y0 [expr {[$box yMin] - $keep_out}]
    set x1 [expr {[$box xMax] + $keep_out}]
    set y1 [expr {[$box yMax] + $keep_out}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
            lappend intruders "[$inst getName] at [$macro getName]"
        }
    }
}
report [verdict [expr {![llength $intruders]}]] macro_keep_outs \
    "[llength $intruders] cells within 2 um of a macro[expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}]"

set blocked {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
        continue
    }
    set area [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMin] < [$area xMax] && [$cell xMax] > [$area xMin] &&
            [$cell yMin] < [$area yMax] && [$cell yMax] > [$area yMin]} {
            lappend blocked [$inst getName]
        }
    }
}
report [verdict [expr {![llength $blocked]}]] blockages \
    "[llength $blocked] cells inside hard placement blockages[expr {[llength $blocked] ? ", first [lindex $blocked 0]" : ""}]"

# Banks
# The kit's banks have their pins on the west edge in R0. A pair faces its
# pins into the channel between its two banks.
proc pin_side {macro} {
    set box [$macro getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set sum 0.0
    set count 0
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
        incr count
    }
    if {!$count} {
        return none
    }
    return [expr {$sum / $count > $middle ? "east" : "west"}]
}

set banks {}
foreach index {0 1 2 3} {
    set found {}
    foreach macro $macros {
        if {[[$macro getMaster] getName] eq "fakeram_256x128" && [string match "u_bank$index/*" [$macro getName]]} {
            lappend found $macro
        }
    }
    lappend banks $found
}
set bank_counts [lmap found $banks {llength $found}]
if {$bank_counts ne {1 1 1 1}} {
    report FAIL banks_north "fakeram_256x128 under u_bank0 to u_bank3: $bank_counts, target one each"
    report FAIL banks_facing "banks not found"
} else {
    set row_height [expr {round(0.27 * $dbu)}]
    set tops {}
    set flush 1
    foreach bank $banks {
        set gap [expr {[$core yMax] - [[$bank getBBox] yMax]}]
        lappend tops [format %.3f [microns $gap]]
        if {$gap < 0 || $gap >= $row_height} {
            set flush 0
        }
    }
    report [verdict $flush] banks_north "gaps to the core's north edge: $tops um, target under one row"

    set sides [lmap bank $banks {pin_side $bank}]
    set lefts [lmap bank $banks {[$bank getBBox] xMin}]
    set ordered [expr {[lindex $lefts 0] < [lindex $lefts 1] && [lindex $lefts 1] < [lindex $lefts 2] &&
                       [lindex $lefts 2] < [lindex $lefts 3]}]
    set orientations [lmap bank $banks {$bank getOrient}]
    report [verdict [expr {$ordered && $sides eq {east west east west}}]] banks_facing \
        "pins of u_bank0 to u_bank3 face $sides ($orientations), target east west east west, west to east in order"
}

# Pins
proc pin_edge {bterm die} {
    set box [$bterm getBBox]
    if {![inside $box $die]} { return outside }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return none
}

set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    switch -glob $name {
        in_* { set edge west }
        out_* { set edge east }
        clk - rst_n - test_mode - ring_* - scan_* { set edge south }
        default { set edge unknown }
    }
    incr pin_count
    set placed [pin_edge $bterm $die]
    if {$placed eq "outside"} {
        lappend misplaced "$name reaches outside the die, target $edge edge"
    } elseif {$placed ne $edge} {
        lappend misplaced "$name on the $placed edge, target $edge"
    }
}
report [verdict [expr {![llength $misplaced]}]] pin_edges \
    "[llength $misplaced] of $pin_count pins off their edge[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 2] "; "]" : ""}]"

set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL"} {
    report FAIL clock_pin "no clk port"
} else {
    set box [$clock_port getBBox]
    set offset [expr {([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0}]
    set allowed [expr {0.05 * [$die dx]}]
    report [verdict [expr {abs($offset) <= $allowed}]] clock_pin \
        [format "clk %.2f um from the middle of the south edge, target within %.2f um (5%% of the width)" \
            [microns $offset] [microns $allowed]]
}

# Routing layers
# Signals and clocks stay on M1 to M7; M8 and M9 carry power.
proc layer_number {name} {
    if {![regexp {^M(\d+)$} $name -> number]} {
        return 99
    }
    return $number
}

# Layer settings in the flow's scripts: set_routing_layers -signal and
# -clock ranges, and the routers' -top_routing_layer. A value written as a
# variable ($name or $::name) is read from the block's set-up; one that the
# set-up does not define fails.
source $::env(FLOW_SETUP)
proc setting_value {token} {
    if {![regexp {^\$(?:::)?(\w+)$} $token -> name]} {
        return $token
    }
    if {![info exists ::$name]} {
        return "undefined:$name"
    }
    return [set ::$name]
}
set settings {}
foreach path [lsort [glob -nocomplain [file join $::env(FLOW_LIB_DIR) *.tcl]]] {
    set channel [open $path]
    set number 0
    foreach line [split [read $channel] "\n"] {
        incr number
        set place "[file tail $path]:$number"
        if {[regexp {^\s*set_routing_layers\s} $line]} {
            foreach option {-signal -clock} {
                if {[regexp -- "$option\\s+(\\S+)" $line -> range]} {
                    set range [setting_value $range]
                    lappend settings [list $place $option [lindex [split $range -] end]]
                }
            }
        }
        if {[regexp -- {-top_routing_layer\s+(\S+)} $line -> layer]} {
            lappend settings [list $place -top_routing_layer [setting_value $layer]]
        }
    }
    close $channel
}
if {![llength $settings]} {
    report FAIL routing_layers "no routing layer setting in $::env(FLOW_LIB_DIR)"
} else {
    set highest 0
    set where {}
    foreach setting $settings {
        lassign $setting place option layer
        set number [layer_number $layer]
        if {$number > $highest} {
            set highest $number
            set where "$place $option $layer"
        }
    }
    report [verdict [expr {$highest <= 7}]] routing_layers \
        "[llength $settings] settings, highest M$highest ($where), target M7 at most"
}

set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[layer_number [[$box getTechLayer] getName]] > 7} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
report [verdict [expr {![llength $high_pins]}]] pin_layers \
    "[llength $high_pins] signal port pins above M7[expr {[llength $high_pins] ? ", first [lindex $high_pins 0]" : ""}]"

# Scan flops
# The kit's flops with asynchronous set or reset, used only by the reset
# synchronizers, have no scan twin.
set scan_flops {}
set plain_flops {}
set reset_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        lappend scan_flops $inst
    } elseif {[string match DFFASRHQN* $master]} {
        incr reset_flops
    } elseif {[string match DFF* $master]} {
        lappend plain_flops [$inst getName]
    }
}
report [verdict [expr {[llength $scan_flops] && ![llength $plain_flops]}]] scan_flops \
    "[llength $scan_flops] scan flops, [llength $plain_flops] plain flops, $reset_flops reset synchronizer flops"

# Scan chains
# Before stitching every scan flop's SI loops back to its own QN, directly or
# through buffers that placement added.
proc loops_back {inst} {
    set net [[$inst findITerm SI] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set source [$driver getInst]
        if {$source eq $inst} {
            return 1
        }
        if {![regexp {^(BUF|HB|INV)} [[$source getMaster] getName]]} {
            return 0
        }
        set net [[$source findITerm A] getNet]
    }
    return [expr {$net eq "NULL"}]
}

set looped 0
foreach inst $scan_flops {
    if {[loops_back $inst]} {
        incr looped
    }
}

# The next link of a chain on a net: scan flops by their SI, reached
# directly or through buffers and inverters, or a scan_out port.
proc chain_links {net depth} {
    set links {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend links [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
            lappend links [list flop $inst]
        } elseif {$depth < 4 && [regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend links {*}[chain_links $output [expr {$depth + 1}]]
            }
        }
    }
    return $links
}

# The clock port behind a flop, through buffers, inverters and clock gates
proc clock_source {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        foreach input {CLK A} {
            set source [$inst findITerm $input]
            if {$source ne "NULL" && [$source getNet] ne "NULL"} {
                return [clock_source [$source getNet]]
            }
        }
    }
    return none
}

if {[llength $scan_flops] && $looped == [llength $scan_flops]} {
    report "NOT RUN" scan_chains "not stitched yet: SI loops back to QN on all [llength $scan_flops] scan flops"
} elseif {![llength $scan_flops]} {
    report FAIL scan_chains "no scan flops"
} else {
    set problems {}
    set lengths {}
    set on_chain 0
    foreach index {0 1 2 3 4 5 6 7} {
        set port [$block findBTerm "scan_in\[$index\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            lappend problems "scan_in\[$index\] is not connected"
            continue
        }
        set net [$port getNet]
        set domains {}
        set length 0
        set last none
        while 1 {
            set links [chain_links $net 0]
            if {[llength $links] != 1} {
                lappend problems "chain $index forks or breaks after $length flops"
                break
            }
            lassign [lindex $links 0] kind item
            if {$kind eq "port"} {
                if {$item ne "scan_out\[$index\]"} {
                    lappend problems "chain $index ends at $item"
                }
                break
            }
            incr length
            set last [$item getName]
            set domain [clock_source [[$item findITerm CLK] getNet]]
            if {$domain ni $domains} {
                lappend domains $domain
            }
            set net [[$item findITerm QN] getNet]
            if {$length > [llength $scan_flops]} {
                lappend problems "chain $index loops"
                break
            }
        }
        incr on_chain $length
        lappend lengths $length
        if {[llength $domains] != 1} {
            lappend problems "chain $index holds clocks $domains"
        }
        if {[string match *sync/meta_q* $last]} {
            lappend problems "chain $index ends on synchronizer stage $last"
        }
    }
    if {$on_chain != [llength $scan_flops]} {
        lappend problems "$on_chain of [llength $scan_flops] scan flops on chains"
    }
    report [verdict [expr {![llength $problems]}]] scan_chains \
        "lengths $lengths[expr {[llength $problems] ? "; [lindex $problems 0]" : ""}]"
}

puts "floorplan check: $failures failed, $not_run not run"
exit [expr {$failures ? 1 : 0}]
