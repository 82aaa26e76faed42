# ----------------------------------------------------------------------------
# ir_estimate.tcl
# Static IR estimate on the placed grid
# ----------------------------------------------------------------------------

source flow/setup.tcl
load_stage 5_place
set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set supply 0.63
set report_dir build/checks/ir
file mkdir $report_dir

# ============================================================================
# Power
# ============================================================================

# Cells that the scan stitch adds after the grid join their supplies only at
# the clock tree stage, so they are joined here.
global_connect

set_power_activity -input -activity 0.1
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# The power engine takes the output of a clock multiplexer for data and gives
# it about a hundredth of the clock's toggle rate (the top's core clock read
# 2.75e7 against 3.125e9 per second), which left the registers, clock gates
# and macros behind it nearly without clock power. Every output of a
# combinational cell between a clock port and its first register, gate or
# block gets its clock's activity again.
set clock_pins 0
set clock_nets {}
foreach clock [all_clocks] {
  set period [get_property $clock period]
  set nets {}
  foreach port [get_property $clock sources] {
    lappend nets [list [[$block findBTerm [get_full_name $port]] getNet] NULL]
  }
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net driver
    set nets [lrange $nets 1 end]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set passed 0
      if {![$master isSequential] && ![$master isBlock]} {
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
          if {[llength [get_property $pin clocks]] != 1} continue
          set_power_activity -pins $pin -activity 2 -duty 0.5 -clock [get_name $clock]
          lappend nets [list [$output getNet] $inst]
          incr clock_pins
          set passed 1
        }
      }
      if {!$passed} {
        lappend sinks $inst
      }
    }
    lappend clock_nets [list $net $driver $period $sinks]
  }
}

# Each macro draws its Liberty power and the stated figure on top. At the
# top a slice draws what its own estimate found.
set stated_mw [dict create fakeram_256x128 3.5 fakeram7_256x256 6.0 fakeregfile_64x64 1.2]
set slice_mw 0.0
if {$design eq "mkc_top"} {
  set slice_report $report_dir/mkc_slice.rpt
  if {![file exists $slice_report]} {
    error "ir: the slice estimate $slice_report must run first"
  }
  set handle [open $slice_report]
  regexp {total_mw\s+([\d.]+)} [read $handle] -> slice_mw
  close $handle
}

set inst_power [dict create]
set macro_mw 0.0
set liberty_mw 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[dict exists $stated_mw $master]} {
    set liberty [lindex [sta::instance_power [get_cells $name] [sta::cmd_corner]] 3]
    set power [expr {$liberty + [dict get $stated_mw $master] * 1e-3}]
  } elseif {$master eq "mkc_slice"} {
    set liberty [lindex [sta::instance_power [get_cells $name] [sta::cmd_corner]] 3]
    set power [expr {$slice_mw * 1e-3}]
  } else {
    continue
  }
  dict set inst_power $name $power
  set macro_mw [expr {$macro_mw + $power * 1e3}]
  set liberty_mw [expr {$liberty_mw + $liberty * 1e3}]
  incr macro_count
}
set design_mw [expr {[lindex [sta::design_power [sta::cmd_corner]] 3] * 1e3}]

# Clock nets have no tree at placement. The switching power of a whole
# clock net would fall on its driver, one multiplexer cell at the top (5.2 mW
# on the tail of a row, a drop of 233 mV there), and a net driven from a
# port, such as the slice's, is charged to no cell at all. Each clock net's
# switching power, its capacitance charged once a clock period, is spread
# evenly over its sinks, where the tree's last buffers will stand.
proc computed_power {name} {
  global inst_power
  if {[dict exists $inst_power $name]} {
    return [dict get $inst_power $name]
  }
  return [lindex [sta::instance_power [get_cells $name] [sta::cmd_corner]] 3]
}

set clock_net_mw 0.0
foreach entry $clock_nets {
  lassign $entry net driver period sinks
  if {[llength $sinks] == 0} continue
  if {$driver eq "NULL"} {
    set capacitance [get_property [get_nets [$net getName]] capacitance]
    set switching [expr {$capacitance * 1e-15 * $supply * $supply / ($period * 1e-12)}]
    set clock_net_mw [expr {$clock_net_mw + $switching * 1e3}]
  } else {
    set name [$driver getName]
    set driver_power [sta::instance_power [get_cells $name] [sta::cmd_corner]]
    set switching [lindex $driver_power 1]
    dict set inst_power $name [expr {[computed_power $name] - $switching}]
  }
  set share [expr {$switching / [llength $sinks]}]
  foreach sink $sinks {
    set name [$sink getName]
    dict set inst_power $name [expr {[computed_power $name] + $share}]
  }
  puts [format "ir: clock net %s, %d sinks, %.2f mW spread" [$net getName] [llength $sinks] \
    [expr {$switching * 1e3}]]
}
dict for {name power} $inst_power {
  set_pdnsim_inst_power -inst $name -power $power
}
set total_mw [expr {$design_mw - $liberty_mw + $macro_mw + $clock_net_mw}]

# ============================================================================
# Block supply pins
# ============================================================================

# The solver spreads a block's current over the pieces of its supply pins.
# A piece that no wire or via of this level reaches still takes its share,
# and the solver joins it to the nearest joined metal of the pin inside the
# block. The slice's abstract has about 160 such pieces a rail, the ends of its M5
# straps on its north and south edges, and their joins read 61 to 78 mV at
# the top against about 5 mV on the M6 pins that the top feeds. Each block
# with such pieces is therefore swapped for a copy of its abstract without
# them, so that its current enters where this level joins it.
proc bin_keys {layer x0 y0 x1 y1} {
  set keys {}
  for {set bx [expr {$x0 / 10000}]} {$bx <= $x1 / 10000} {incr bx} {
    for {set by [expr {$y0 / 10000}]} {$by <= $y1 / 10000} {incr by} {
      lappend keys $layer,$bx,$by
    }
  }
  return $keys
}

proc net_shape_bins {net layers} {
  set bins [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set shapes {}
      if {[$box isVia]} {
        foreach shape [$box getViaBoxes] {
          lappend shapes [list [[$shape getTechLayer] getName] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      } else {
        lappend shapes [list [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      foreach shape $shapes {
        if {[lindex $shape 0] ni $layers} continue
        foreach key [bin_keys {*}$shape] {
          dict lappend bins $key [lrange $shape 1 end]
        }
      }
    }
  }
  return $bins
}

proc placed_box {inst rect} {
  set bbox [$inst getBBox]
  lassign $rect x0 y0 x1 y1
  switch [$inst getOrient] {
    R0   { return [list [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMin] + $y0}] \
                        [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}]] }
    MY   { return [list [expr {[$bbox xMax] - $x1}] [expr {[$bbox yMin] + $y0}] \
                        [expr {[$bbox xMax] - $x0}] [expr {[$bbox yMin] + $y1}]] }
    MX   { return [list [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMax] - $y1}] \
                        [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMax] - $y0}]] }
    R180 { return [list [expr {[$bbox xMax] - $x1}] [expr {[$bbox yMax] - $y1}] \
                        [expr {[$bbox xMax] - $x0}] [expr {[$bbox yMax] - $y0}]] }
  }
  error "ir: [$inst getName] has orientation [$inst getOrient]"
}

proc touches {a b} {
  expr {[lindex $a 0] <= [lindex $b 2] && [lindex $b 0] <= [lindex $a 2] &&
        [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3]}
}

# Pieces of one supply pin of a master that no placed copy leaves unjoined.
# A piece counts as joined where it touches a shape of the net, or another
# joined piece of the pin on its layer.
proc joined_pieces {mterm insts bins} {
  set pieces {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box isVia]} continue
      lappend pieces [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined [lrepeat [llength $pieces] 1]
  foreach inst $insts {
    set reached {}
    set placed {}
    foreach piece $pieces {
      set layer [lindex $piece 0]
      set rect [placed_box $inst [lrange $piece 1 end]]
      lappend placed $rect
      set hit 0
      foreach key [bin_keys $layer {*}$rect] {
        if {![dict exists $bins $key]} continue
        foreach shape [dict get $bins $key] {
          if {[touches $rect $shape]} {
            set hit 1
            break
          }
        }
        if {$hit} break
      }
      lappend reached $hit
    }
    set grown 1
    while {$grown} {
      set grown 0
      foreach i [lsearch -all -exact $reached 0] {
        foreach j [lsearch -all -exact $reached 1] {
          if {[lindex $pieces $i 0] eq [lindex $pieces $j 0] &&
              [touches [lindex $placed $i] [lindex $placed $j]]} {
            lset reached $i 1
            set grown 1
            break
          }
        }
      }
    }
    foreach i [lsearch -all -exact $reached 0] {
      lset joined $i 0
    }
  }
  set kept {}
  set dropped {}
  foreach piece $pieces flag $joined {
    if {$flag} {
      lappend kept $piece
    } else {
      lappend dropped $piece
    }
  }
  return [list $kept $dropped]
}

# Copy of a block's LEF under a new name, without the dropped pieces
proc write_fed_abstract {lef_files master_name dropped_by_pin path units} {
  foreach lef $lef_files {
    set handle [open $lef]
    set text [read $handle]
    close $handle
    if {[regexp "\nMACRO $master_name\n" $text]} break
    set text {}
  }
  if {$text eq {}} {
    error "ir: no abstract of $master_name in $lef_files"
  }
  set lines {}
  set pin {}
  set layer {}
  set held {}
  set inside 0
  foreach line [split $text \n] {
    set filtered [expr {$pin ne {} && [dict exists $dropped_by_pin $pin]}]
    if {[regexp "^MACRO $master_name\$" $line]} {
      set inside 1
      set line "MACRO ${master_name}_fed"
    } elseif {$inside && [regexp "^END $master_name\$" $line]} {
      set inside 0
      set line "END ${master_name}_fed"
    } elseif {$inside && [regexp {^\s*FOREIGN } $line]} {
      regsub $master_name $line ${master_name}_fed line
    } elseif {$inside && [regexp {^\s*PIN (\S+)} $line -> name]} {
      set pin $name
    } elseif {$filtered && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
      set held $line
      continue
    } elseif {$filtered && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      set rect [list $layer [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
                            [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]]
      if {$rect in [dict get $dropped_by_pin $pin]} continue
      if {$held ne {}} {
        lappend lines $held
        set held {}
      }
    } elseif {$inside && [regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
      set pin {}
      set held {}
    }
    lappend lines $line
  }
  set handle [open $path w]
  puts -nonewline $handle [join $lines \n]
  close $handle
}

set pin_layers {}
set block_insts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  dict lappend block_insts [$master getName] $inst
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {![$box isVia]} {
          lappend pin_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
}
set pin_layers [lsort -unique $pin_layers]

set net_bins [dict create]
foreach net_name {VDD VSS} {
  dict set net_bins $net_name [net_shape_bins [$block findNet $net_name] $pin_layers]
}

set abstract_files $block_lef_files
foreach cell $macro_cells {
  lappend abstract_files $platform_dir/lef/$cell.lef
}
set unjoined 0
dict for {master_name insts} $block_insts {
  set master [[lindex $insts 0] getMaster]
  set dropped_by_pin [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set net [[[lindex $insts 0] findITerm [$mterm getName]] getNet]
    if {$net eq "NULL" || ![dict exists $net_bins [$net getName]]} continue
    lassign [joined_pieces $mterm $insts [dict get $net_bins [$net getName]]] kept dropped
    if {[llength $kept] == 0} {
      error "ir: no piece of $master_name/[$mterm getName] is joined"
    }
    if {[llength $dropped] > 0} {
      dict set dropped_by_pin [$mterm getName] $dropped
      incr unjoined [llength $dropped]
      puts "ir: $master_name/[$mterm getName] keeps [llength $kept] pieces, [llength $dropped] unjoined left out"
    }
  }
  if {[dict size $dropped_by_pin] == 0} continue
  set fed_lef $report_dir/${master_name}_fed.lef
  write_fed_abstract $abstract_files $master_name $dropped_by_pin $fed_lef \
    [[$master getLib] getDbUnitsPerMicron]
  read_lef $fed_lef
  set fed [[ord::get_db] findMaster ${master_name}_fed]
  foreach inst $insts {
    if {![$inst swapMaster $fed]} {
      error "ir: [$inst getName] does not take ${master_name}_fed"
    }
  }
}

# ============================================================================
# Sources
# ============================================================================

# A slice is fed where the top's M7 straps cross its M6 supply straps. The
# top is fed on its M7 straps at the crossings of a 23.04 um grid, which
# stands for the chip's upper grid.
proc write_sources {net_name layer_name step path volts} {
  global block units
  set net [$block findNet $net_name]
  set handle [open $path w]
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne $layer_name} continue
      set x0 [expr {double([$box xMin]) / $units}]
      set y0 [expr {double([$box yMin]) / $units}]
      set x1 [expr {double([$box xMax]) / $units}]
      set y1 [expr {double([$box yMax]) / $units}]
      set size [expr {min($x1 - $x0, $y1 - $y0)}]
      if {$x1 - $x0 > $y1 - $y0} {
        set y [expr {($y0 + $y1) / 2}]
        for {set x [expr {ceil($x0 / $step) * $step}]} {$x <= $x1} {set x [expr {$x + $step}]} {
          puts $handle [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
          incr count
        }
      } else {
        set x [expr {($x0 + $x1) / 2}]
        for {set y [expr {ceil($y0 / $step) * $step}]} {$y <= $y1} {set y [expr {$y + $step}]} {
          puts $handle [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
          incr count
        }
      }
    }
  }
  close $handle
  return $count
}

if {$design eq "mkc_slice"} {
  set feed_layer M6
  set feed_step  5.76
} else {
  set feed_layer M7
  set feed_step  23.04
}

# ============================================================================
# Analysis
# ============================================================================

set report [open $report_dir/$design.rpt w]
puts $report [format "design     %s" $design]
puts $report [format "supply_v   %.3f" $supply]
puts $report [format "macros     %d" $macro_count]
puts $report [format "macro_mw   %.2f" $macro_mw]
puts $report [format "clock_pins %d" $clock_pins]
puts $report [format "unjoined   %d" $unjoined]
foreach {net_name volts} [list VDD $supply VSS 0.0] {
  set sources $report_dir/$design.$net_name.vsrc
  set count [write_sources $net_name $feed_layer $feed_step $sources $volts]
  if {$count == 0} {
    error "ir: no $feed_layer straps on $net_name to feed"
  }
  set voltages $report_dir/$design.$net_name.voltage.csv
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages

  # Worst pin voltage from the file, so the figure does not rest on the log
  set handle [open $voltages]
  set worst $volts
  set worst_at {}
  set pins 0
  foreach line [split [read $handle] \n] {
    set fields [split $line ,]
    if {[llength $fields] < 3} continue
    set value [string trim [lindex $fields end]]
    if {![string is double -strict $value]} continue
    incr pins
    if {abs($value - $volts) > abs($worst - $volts)} {
      set worst $value
      set worst_at [lrange $fields 0 end-1]
    }
  }
  close $handle
  puts "ir: worst $net_name pin [join $worst_at {, }] at [format %.5f $worst] V"
  if {$pins == 0} {
    error "ir: no pin voltages in $voltages"
  }
  set drop [expr {abs($volts - $worst)}]
  puts $report [format "net %-4s sources %5d pins %7d worst_v %.5f drop_mv %.3f drop_pct %.3f" \
    $net_name $count $pins $worst [expr {$drop * 1e3}] [expr {100 * $drop / $supply}]]
}
puts $report [format "cells_mw   %.2f" [expr {$design_mw - $liberty_mw + $clock_net_mw}]]
puts $report [format "total_mw   %.2f" $total_mw]
close $report
