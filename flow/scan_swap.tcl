set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP_CELL)]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# scan_replace does not work on ASAP7, so each flop is rebuilt by odb under its own name.
# Only flops with QN are swapped, because the scan flop has no Q output and the logic must
# keep its polarity.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} continue
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master_name]} continue
  if {![string match DFFHQNx* $master_name]} {
    error "[$inst getName] is a $master_name, which has no scan replacement"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops now $::env(SCAN_FLOP_CELL)"
