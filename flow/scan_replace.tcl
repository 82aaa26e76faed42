# ----------------------------------------------------------------------------
# scan_replace.tcl
# Plain flip-flops swapped for muxed scan flip-flops
# ----------------------------------------------------------------------------

source flow/setup.tcl
load_stage 2_floorplan

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Scan enable
# ============================================================================

set scan_en_term [$block findBTerm scan_en]
set scan_en_net  [$scan_en_term getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_term connect $scan_en_net
}

# ============================================================================
# Swap
# ============================================================================

# SDFH has the same QN output as DFFHQN, so no net changes polarity. Until
# the chains are stitched after global placement every SI pin waits on
# scan_en, which is low outside shift mode. Flops with an asynchronous reset
# have no scan twin and stay as they are (the reset synchronizers only).
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    if {[regexp {^DFF} $master_name]} {
      lappend kept "[$inst getName] $master_name"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name  [$inst getName]
  set nets  {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  [$scan_inst findITerm SI] connect $scan_en_net
  incr swapped
}
puts "scan: $swapped flops swapped, [llength $kept] kept without a scan twin"
foreach line $kept {
  puts "scan: kept $line"
}

save_stage 3_scan
