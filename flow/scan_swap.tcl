# Scan flop swap
#
# The scan flop has two more pins than the plain one, so each register is
# rebuilt under its own name rather than swapped in place.

set block [ord::get_db_block]
set scan_enable [port_net $scan_enable_port]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $scan_enable
}

set kept [reset_synchronizer_registers]
set swapped 0
foreach inst [$block getInsts] {
  if {![is_register $inst] || $inst in $kept} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])(_ASAP7_75t_.*)$} $master -> function flavor]} {
    error "$name is a $master, which has no scan twin"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster "[dict get $scan_swap $function]$flavor"] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped swapped, [llength $kept] reset synchronizer flops kept"
