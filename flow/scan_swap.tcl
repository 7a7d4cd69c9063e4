source flow/settings.tcl
source flow/checks.tcl
set read_layout_views 0
source flow/libraries.tcl
read_db $results_dir/taps.odb

# every flop becomes its scan twin of the same drive and threshold. The twins have QN only, as the
# flops do, so data keeps its polarity and the chains invert at every stage.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF\w+)_ASAP7_75t_(\w+)$} $master_name -> kind vt]} continue
  if {![dict exists $scan_flop_map $kind]} {
    error "flop [$inst getName] is a $master_name, which has no scan twin"
  }
  set scan_master [$db findMaster [dict get $scan_flop_map $kind]_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

global_connect
check_supplies_floorplan

write_db $results_dir/scan_swap.odb
