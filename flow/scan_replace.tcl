set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 921 "scan: scan_en drives nothing"
}

# each DFFHQN gets its scan twin of the same drive and flavour; SDFH has only QN, like the flop it replaces
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} $name -> size flavour]} {
    if {[regexp {^DFF} $name]} {
      lappend kept $name
    }
    continue
  }
  set twin [$db findMaster SDFH${size}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    utl::error FLW 922 "scan: no scan twin for $name"
  }
  # swapMaster refuses a master with more pins, so the twin is created in place of the flop
  set name [$inst getName]
  $inst rename "${name}_replaced"
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
if {[llength $kept]} {
  utl::error FLW 924 "scan: flops without a scan twin remain: [lsort -unique $kept]"
}
utl::info FLW 925 "scan: $swapped flops replaced by their scan twins"
