# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by placed location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ============================================================================
# Scan flops by place
# ============================================================================

set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFHx} [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set count  [llength $flops]
set chains [llength $scan_chain_bits]
if {$count < $chains} {
  error "scan: $count scan flops for $chains chains"
}

# The flops are cut into vertical strips of equal count, one chain a strip,
# and each chain runs up and down its strip in a snake, so chain lengths
# differ by one flop at most.
set flops [lsort -integer -index 1 $flops]
set base  [expr {$count / $chains}]
set extra [expr {$count % $chains}]
set start 0
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set strip  [lrange $flops $start [expr {$start + $length - 1}]]
  set start  [expr {$start + $length}]
  set strip  [lsort -integer -index 2 $strip]
  if {$chain % 2} {
    set strip [lreverse $strip]
  }
  set order [lmap item $strip { lindex $item 0 }]

  # No chain ends on the first stage of a synchronizer.
  set last [lindex $order end]
  if {[regexp $sync_first_stage [$last getName]] && [llength $order] > 1} {
    set order [lreplace $order end-1 end $last [lindex $order end-1]]
  }
  lappend orders $order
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
  puts "scan: chain $chain on scan_in\[$bit\] to scan_out\[$bit\], [llength $order] flops"
  incr chain
}
