# Every plain flip-flop becomes the scan flip-flop of the same drive. SDFH has QN only, as DFFHQN
# has, so data, clock and output stay where they are. Flops with an asynchronous reset are kept
# out of the chains. SE joins scan_en here, and SI is joined when the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable eq "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if { $scan_master eq "NULL" } {
    utl::error FLW 10 "No scan flop for $master_name."
  }
  # The scan flop has two more pins, so it replaces the flop under the same name.
  set name [$inst getName]
  set connections {}
  foreach pin [$inst getITerms] {
    if { [$pin getNet] ne "NULL" } {
      lappend connections [[$pin getMTerm] getName] [$pin getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach { pin net } $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if { [regexp {^DFF} [[$inst getMaster] getName]] } {
    incr left
  }
}
utl::info FLW 12 "$swapped flops swapped for scan flops, $left flops left out of the chains."
