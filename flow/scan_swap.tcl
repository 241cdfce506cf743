# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set enable_port [$block findBTerm scan_en]
if { $enable_port == "NULL" || [$enable_port getNet] == "NULL" } {
  utl::error FLW 931 "Port scan_en is missing or drives nothing."
}
set enable_net [$enable_port getNet]

# Swap in the scan twins
set swapped 0
set kept 0
foreach cell [all_registers -edge_triggered -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set master_name [[$inst getMaster] getName]
  if { [regexp {__s(e)?df} $master_name] } {
    incr kept
    continue
  }
  if { ![regsub {__(e?)df} $master_name {__s\1df} twin_name] } {
    utl::error FLW 932 "Register [$inst getName] is a $master_name, which has no scan twin."
  }
  set twin [$db findMaster $twin_name]
  if { $twin == "NULL" } {
    utl::error FLW 933 "Register [$inst getName] is a $master_name, and $twin_name is in no library."
  }

  # Rebuild under the same name
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && ![$iterm isSpecial] } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $enable_net
  incr swapped
}

puts "Scan swap: $swapped registers swapped, $kept already scan flops, scan enable on [$enable_net getName]"
