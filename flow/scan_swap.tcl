source flow/common.tcl
open_stage spares

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  fail "no scan_en net"
}

# flops to scan flops
# SDFH has the pins of DFFHQN plus SE and SI, and the same drive, so each flop
# is rebuilt in place under its own name. Any other register cell has no scan
# twin in the kit and stops the flow.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDFL|DHL|DLL|ASYNC)} $master] && ![regexp {^DFFHQN} $master]} {
    fail "[$inst getName] is a $master, which has no scan flop"
  }
  if {![regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} $master -> suffix]} {
    continue
  }
  set scan_master [$db findMaster SDFH$suffix]
  if {$scan_master eq "NULL"} {
    fail "no SDFH$suffix for [$inst getName]"
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setLocation {*}$location
  $scan_inst setOrient $orientation
  $scan_inst setPlacementStatus $status
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"
if {$swapped == 0} {
  fail "no flops to swap"
}

global_connect
save_stage swap
