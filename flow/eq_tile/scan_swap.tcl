# Scan flops in place of the plain ones, and the clock gates' test enable on the scan enable

set block [ord::get_db_block]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

# Each rising-edge flop with QN becomes SDFHx1 of its own threshold voltage; the inputs of the
# scan multiplexer get the scan enable now and the chain after the first placement. Synchronizer
# stages stay plain flops, so that no chain passes or ends on one.
set synchronizers [expr {[info exists ::env(SYNCHRONIZER_INSTANCES)] ? $::env(SYNCHRONIZER_INSTANCES) : {}}]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set synchronizer 0
  foreach pattern $synchronizers {
    if {[string match $pattern [$inst getName]]} { set synchronizer 1 }
  }
  if {$synchronizer || ![regexp {^DFFHQNx\d+(_ASAP7_75t_\w+)$} [$master getName] -> flavour]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} [$master getName]]} { lappend kept [$inst getName] }
    continue
  }
  set name [$inst getName]
  set scan_master [[ord::get_db] findMaster "SDFHx1$flavour"]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 910 "Scan: $swapped flops swapped to SDFHx1, [llength $kept] sequential cells kept as they are"
foreach name [lrange $kept 0 9] {
  utl::info FLW 911 "Scan: no scan twin for $name"
}

# Clock gates take the scan enable as their test enable
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test [$inst findITerm SE]
  if {[$test getNet] ne $scan_enable} {
    $test disconnect
    $test connect $scan_enable
  }
  incr gates
}
utl::info FLW 912 "Scan: $gates clock gates with their test enable on $::env(SCAN_ENABLE)"
