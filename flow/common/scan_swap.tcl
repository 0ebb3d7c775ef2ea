# Scan flop swap, after the floorplan

# Every plain flop becomes the scan flop of its edge and threshold. The scan
# flops have QN only. A flop with Q gets an inverter behind QN, so its
# readers see the same value. Flops with an asynchronous set or reset have
# no scan twin and stay as they are; the stitcher lists them.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

proc vt_suffix {master_name} {
  regexp {_ASAP7_75t_([A-Z]+)$} $master_name -> suffix
  return $suffix
}

set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])Q(N?)x[0-9]+_ASAP7_75t_[A-Z]+$} $master_name -> edge negated]} {
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x1_ASAP7_75t_[vt_suffix $master_name]"]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set type [[$iterm getMTerm] getSigType]
    if {$net ne "NULL" && $type ne "POWER" && $type ne "GROUND"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]

  foreach {pin net} $connections {
    if {$pin eq "Q"} {
      # Q flop: QN drives an inverter that takes over the old Q net
      set qn_net [odb::dbNet_create $block "${name}_qn"]
      [$scan_inst findITerm QN] connect $qn_net
      set inverter [odb::dbInst_create $block \
        [$db findMaster "INVx2_ASAP7_75t_[vt_suffix $master_name]"] "${name}_q_inverter"]
      [$inverter findITerm A] connect $qn_net
      [$inverter findITerm Y] connect $net
      incr inverted
    } else {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops became scan flops, $inverted of them behind an inverter"
