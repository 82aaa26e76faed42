# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by placed location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ============================================================================
# Clock branch of each scan flop
# ============================================================================

# A flop belongs to the clock branch whose root drives its clock pin through
# buffers, inverters and clock gates. The root is a clock port or a cell
# that matches scan_clock_roots.
proc clock_branch {iterm} {
  global scan_clock_roots
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? [[lindex $ports 0] getName] : ""}]
    }
    set inst [$driver getInst]
    if {[regexp $scan_clock_roots [$inst getName]]} { return [$inst getName] }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return [$inst getName] }
  }
  return ""
}

set flops {}
set branch_flops [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDFHx} [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set branch [clock_branch [$inst findITerm CLK]]
  dict lappend branch_flops $branch [list $inst $x $y]
}
set count 0
dict for {branch members} $branch_flops {
  puts "scan: [llength $members] flops on clock branch $branch"
  incr count [llength $members]
}
set chains [llength $scan_chain_bits]
if {$count < $chains} {
  error "scan: $count scan flops for $chains chains"
}

# The largest branch fills the strips. Each smaller branch is placed at the
# head of the chain nearest its flops, and crosses into the main branch
# through a lockup latch.
set main_branch ""
dict for {branch members} $branch_flops {
  if {$main_branch eq "" || [llength $members] > [llength [dict get $branch_flops $main_branch]]} {
    set main_branch $branch
  }
}
set flops [dict get $branch_flops $main_branch]
set heads [dict create]
dict for {branch members} $branch_flops {
  if {$branch eq $main_branch} continue
  if {$branch eq ""} { error "scan: [llength $members] flops with no clock branch" }
  set sum 0
  foreach item $members { incr sum [lindex $item 1] }
  dict set heads $branch [list [expr {$sum / [llength $members]}] $members]
}

# ============================================================================
# Scan flops by place
# ============================================================================

# The flops are cut into vertical strips of equal count, one chain a strip,
# and each chain runs up and down its strip in a snake, so chain lengths
# differ by one flop at most.
set flops [lsort -integer -index 1 $flops]
set base  [expr {$count / $chains}]
set extra [expr {$count % $chains}]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths [expr {$base + ($chain < $extra ? 1 : 0)}]
}

# Strip of each head branch, from its mean x over the main flops' order
set head_of [dict create]
dict for {branch entry} $heads {
  lassign $entry mean_x members
  set position 0
  foreach item $flops {
    if {[lindex $item 1] >= $mean_x} break
    incr position
  }
  set chain [expr {min($chains - 1, $position * $chains / max(1, [llength $flops]))}]
  while {[dict exists $head_of $chain]} { set chain [expr {($chain + 1) % $chains}] }
  dict set head_of $chain $branch
  lset lengths $chain [expr {[lindex $lengths $chain] - [llength $members]}]
}

set start 0
set orders {}
set head_orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [lindex $lengths $chain]
  set strip  [lrange $flops $start [expr {$start + $length - 1}]]
  set start  [expr {$start + $length}]

  # A strip whose flops stand on both sides of a partition column would snake
  # across the column at every step, each step a wire over the partition. A
  # level that sets scan_strip_gap (um) cuts its strips at every gap in x
  # that is wider, and the snake runs through each part in turn, so that the
  # chain crosses a gap once.
  set parts [list $strip]
  if {[info exists scan_strip_gap]} {
    set parts {}
    set part {}
    set last_x ""
    foreach item [lsort -integer -index 1 $strip] {
      set x [lindex $item 1]
      if {$last_x ne "" && $x - $last_x > $scan_strip_gap * $units} {
        lappend parts $part
        set part {}
      }
      lappend part $item
      set last_x $x
    }
    lappend parts $part
  }
  set strip {}
  set upward [expr {$chain % 2 == 0}]
  foreach part $parts {
    set part [lsort -integer -index 2 $part]
    if {!$upward} {
      set part [lreverse $part]
    }
    set strip  [concat $strip $part]
    set upward [expr {!$upward}]
  }
  if {[llength $parts] > 1} {
    puts "scan: chain $chain runs through [llength $parts] parts of its strip, cut at gaps over $scan_strip_gap um"
  }
  set order [lmap item $strip { lindex $item 0 }]

  # No chain ends on the first stage of a synchronizer.
  set last [lindex $order end]
  if {[regexp $sync_first_stage [$last getName]] && [llength $order] > 1} {
    set order [lreplace $order end-1 end $last [lindex $order end-1]]
  }
  lappend orders $order

  set head {}
  if {[dict exists $head_of $chain]} {
    set branch [dict get $head_of $chain]
    set members [lsort -integer -index 2 [lindex [dict get $heads $branch] 1]]
    set head [lmap item $members { lindex $item 0 }]
  }
  lappend head_orders $head
}

# ============================================================================
# Stitch
# ============================================================================

set chain 0
foreach order $orders bit $scan_chain_bits {
  set in_term  [$block findBTerm "scan_in\[$bit\]"]
  set out_term [$block findBTerm "scan_out\[$bit\]"]
  set in_net   [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$bit"]
    $in_term connect $in_net
  }

  set previous $in_net
  set head [lindex $head_orders $chain]

  # A head branch's scan input is gated by scan_en as well, because the scan
  # input port is timed against the main clock.
  if {[llength $head]} {
    lassign [[lindex $head 0] getLocation] x y
    set gate [odb::dbInst_create $block [$db findMaster $scan_gate_cell] "scan_head_gate_$bit"]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    set previous [odb::dbNet_create $block "scan_head_$bit"]
    [$gate findITerm Y] connect $previous
  }

  foreach inst $head {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The lockup latch holds the head branch's last bit through the low phase
  # of its clock, so that a late main branch still captures it. The AND with
  # scan_en cuts the path outside shift, where the two branches run on
  # asynchronous clocks.
  if {[llength $head]} {
    set last [lindex $head end]
    set branch_net [[[$block findInst [clock_branch [$last findITerm CLK]]] findITerm Y] getNet]
    lassign [$last getLocation] x y
    set latch [odb::dbInst_create $block [$db findMaster $scan_lockup_cell] "scan_lockup_$bit"]
    set gate  [odb::dbInst_create $block [$db findMaster $scan_gate_cell] "scan_cross_gate_$bit"]
    foreach cell [list $latch $gate] {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect $branch_net
    set latch_net [odb::dbNet_create $block "scan_lockup_q_$bit"]
    [$latch findITerm Q] connect $latch_net
    [$gate findITerm A] connect $latch_net
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    set previous [odb::dbNet_create $block "scan_cross_$bit"]
    [$gate findITerm Y] connect $previous
    puts "scan: chain $chain heads with [llength $head] flops of [clock_branch [$last findITerm CLK]], lockup latch after [$last getName]"
  }

  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The RTL ties every scan output low. The tie cell goes with its net.
  set old_net [$out_term getNet]
  $out_term disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads [lmap iterm [$old_net getITerms] { expr {[$iterm isOutputSignal] ? [list] : $iterm} }]
    if {[llength [join $loads]] == 0} {
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        if {[llength [$driver getITerms]] <= 3} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  $out_term connect $previous
  puts "scan: chain $chain on scan_in\[$bit\] to scan_out\[$bit\], [expr {[llength $head] + [llength $order]}] flops"
  incr chain
}
