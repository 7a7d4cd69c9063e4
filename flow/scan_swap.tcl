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

# synthesis ties the test enable of the clock gates it infers low, which would stop their
# registers in shift, so every gate's test enable joins scan_en
set gates_opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_pin [$inst findITerm SE]
  set old_net [$test_pin getNet]
  if {$old_net eq $scan_enable} continue
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr gates_opened
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] <= 1} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $old_net
  }
}
puts "clock gates opened in shift: $gates_opened"

global_connect
check_supplies_floorplan

write_db $results_dir/scan_swap.odb
