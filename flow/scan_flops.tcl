# Scan flops in place of plain ones
#
# The platform's flows can't run scan_replace on ASAP7, so each DFFHQN is
# swapped for the SDFH of the same drive and threshold by hand. The new flop
# keeps the old name, D, CLK and QN. SE goes to scan_en, and SI takes the D
# net until the chains are stitched, which adds no path that D lacks.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_en is not a net of [$block getName]"
}

set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $plain -> drive flavour]} {
    continue
  }
  set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan $name]
  foreach pin {D CLK QN} {
    [$inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$inst findITerm SI] connect [dict get $nets D]
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 902 "$swapped flops swapped for scan flops"
