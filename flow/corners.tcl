# ----------------------------------------------------------------------------
# corners.tcl
# Corners, modes, hooks and checkpoints after placement
# ----------------------------------------------------------------------------

set level    $::env(FLOW_LEVEL)
set flow_dir $::env(FLOW_DIR)
source flow/common.cfg.tcl
source flow/$level.cfg.tcl
source flow/$level.layout.cfg.tcl
file mkdir $flow_dir

# ============================================================================
# Libraries
# ============================================================================

read_lef $tech_lef
foreach lef $cell_lef_files {
  read_lef $lef
}
foreach cell $macro_cells {
  read_lef $platform_dir/lef/$cell.lef
}
foreach lef $block_lef_files {
  read_lef $lef
}

# A views session names its one corner in FLOW_CORNER. The macros have a
# typical view only, which serves at every corner under its derate.
if {[info exists ::env(FLOW_CORNER)]} {
  set corners $::env(FLOW_CORNER)
} else {
  set corners $timing_corners
}
define_corners {*}$corners

proc corner_lib_files {corner} {
  global corner_kit macro_cells platform_dir block_corner_libs
  set files [kit_libs [dict get $corner_kit $corner]]
  foreach cell $macro_cells {
    lappend files $platform_dir/lib/NLDM/$cell.lib
  }
  if {[info exists block_corner_libs] && [dict exists $block_corner_libs $corner]} {
    lappend files {*}[dict get $block_corner_libs $corner]
  }
  return $files
}
foreach corner $corners {
  foreach lib [corner_lib_files $corner] {
    read_liberty -corner $corner $lib
  }
}

source flow/hooks.tcl

# ============================================================================
# Checkpoints
# ============================================================================

# Behind the tree the constraints are read with clock_tree_built set, so the
# port delays count from the mean register arrival. The flow's own mode
# comes first. Behind the tree each other mode in repair_modes gets a scene
# at every corner, so that hold and limits are repaired where that mode
# frees a path (scan data and scan_en in shift).
proc read_modes {} {
  global flow_sdc repair_modes corners
  read_sdc -mode func $flow_sdc

  # Repair holds data slews well inside the library's limit, so that no
  # weak repair cell is left driving a long wire.
  if {[info exists ::data_max_slew]} {
    set_max_transition $::data_max_slew [current_design]
  }

  # Before the tree the other modes stay out, or the tree builder balances
  # their clocks on the same port as well.
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return
  }

  # A mode's scenes must stand before its constraints are read, because the
  # port delays measure the tree in them.
  foreach {mode sdc} $repair_modes {
    set scenes [lmap scene [sta::scenes] { $scene name }]
    set_mode $mode
    foreach corner $corners {
      if {"${corner}_$mode" ni $scenes} {
        define_scene ${corner}_$mode -mode $mode -liberty [corner_lib_files $corner]
      }
    }
    set_mode func
    read_sdc -mode $mode $sdc
  }
  foreach mode [concat func [dict keys $repair_modes]] {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

proc load_stage {stage} {
  global flow_dir platform_dir
  read_db $flow_dir/$stage.odb
  read_modes
  source $platform_dir/setRC.tcl
}

proc save_stage {stage} {
  global flow_dir
  write_db  $flow_dir/$stage.odb
  write_def $flow_dir/$stage.def
}

# ============================================================================
# Reports
# ============================================================================

proc report_corners {stage} {
  global flow_dir
  set lines {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    foreach {side label} {max setup min hold} {
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
      lappend lines [format "%-8s %-6s %-6s wns %8.1f ps  tns %10.1f ps" $stage $name $label $worst $total]
    }
  }
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  set area  0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
      incr count
    }
  }
  lappend lines [format "%-8s cells %d  utilization %.1f%%" $stage $count [expr {100.0 * $area / $core_area}]]
  set file [open $flow_dir/reports/${stage}_summary.rpt w]
  foreach line $lines {
    puts $line
    puts $file $line
  }
  close $file
}

# Nets of signal ports that meet logic other than a buffer or inverter:
# loads of an input, the driver of an output.
proc bare_port_nets {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    foreach iterm [$net getITerms] {
      if {$input == [$iterm isOutputSignal]} continue
      if {![regexp {^(BUF|INV|HB|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

proc report_paths {stage} {
  global flow_dir
  set report_dir $flow_dir/reports
  file mkdir $report_dir
  foreach scene [sta::scenes] {
    set name [$scene name]
    report_checks -path_delay max -scenes $name -group_path_count 20 -endpoint_path_count 1 \
      -fields {fanout cap slew} -digits 1 > $report_dir/${stage}_setup_$name.rpt
    report_checks -path_delay min -scenes $name -group_path_count 20 -endpoint_path_count 1 \
      -fields {fanout cap slew} -digits 1 > $report_dir/${stage}_hold_$name.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.rpt
  report_clock_skew -digits 1 > $report_dir/${stage}_skew.rpt
}
