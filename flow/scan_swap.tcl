# SCAN FLOP SWAP
set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

set scan_enable_port [$scan_block findBTerm scan_en]
if {$scan_enable_port == "NULL"} {
  error "scan swap: no port scan_en"
}
set scan_enable_net [$scan_enable_port getNet]
if {$scan_enable_net == "NULL"} {
  set scan_enable_net [odb::dbNet_create $scan_block scan_en]
  $scan_enable_port connect $scan_enable_net
}

# Every DFFHQN of the logic Vt flavours takes the SDFH of the same Vt and drive
set swapped 0
set skipped {}
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
      lappend skipped "[$inst getName] $master_name"
    }
    continue
  }
  set twin_name SDFHx${drive}_ASAP7_75t_$vt
  set twin [$scan_db findMaster $twin_name]
  if {$twin == "NULL"} {
    error "scan swap: no master $twin_name for [$inst getName]"
  }

  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL"} {
      error "scan swap: $name ($master_name) has no pin $pin"
    }
    lappend connections $pin [$iterm getNet]
  }
  set placed [$inst isPlaced]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set module [$inst getModule]

  # The new cell takes the old name, so registers keep their names for equivalence
  if {$module != "NULL" && $module != [$scan_block getTopModule]} {
    set new [odb::dbInst_create $scan_block $twin "${name}__scan_swap" 0 $module]
  } else {
    set new [odb::dbInst_create $scan_block $twin "${name}__scan_swap"]
  }
  foreach {pin net} $connections {
    if {$net != "NULL"} {
      [$new findITerm $pin] connect $net
    }
  }
  [$new findITerm SE] connect $scan_enable_net
  if {$placed} {
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus $status
  }
  odb::dbInst_destroy $inst
  $new rename $name
  incr swapped
}

# SI stays open here and is wired by the stitch after global placement
puts "scan swap: $swapped flops replaced by SDFH, [llength $skipped] other sequential cells kept"
foreach line $skipped {
  puts "scan swap: kept $line"
}
if {$swapped == 0} {
  error "scan swap: no DFFHQN flop found"
}
