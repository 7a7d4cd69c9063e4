# Macro input pins are held to the macros' range of input slew here, because the timer applies the
# Liberty's default limit to outputs alone and no repair sees these pins. A driver that leaves a macro
# pin above the aim is first raised within its own kind of cell, and a pin still above it then gets a
# buffer of its own beside it.
proc macro_pin_aim {pin} {
  global macro_pin_slew_aim macro_control_slew_aim
  if {[regexp {^(addr_in|ce_in|we_in)} [get_property $pin lib_pin_name]]} {
    return $macro_control_slew_aim
  }
  return $macro_pin_slew_aim
}

proc macro_pin_slews {} {
  set over {}
  foreach macro [get_cells -filter "ref_name =~ fakeram*" *] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "clk"} continue
      set slew [get_property $pin slew_max]
      if {$slew > [macro_pin_aim $pin]} {
        lappend over [list $slew [get_full_name $pin]]
      }
    }
  }
  return [lsort -real -decreasing -index 0 $over]
}

proc drive_strength {name} {
  if {![regexp {x(p?)(\d+)(p(\d+))?f?_ASAP7} $name -> point whole - fraction]} {
    return 0
  }
  if {$point ne ""} {
    return "0.$whole"
  }
  return [expr {$fraction eq "" ? $whole : "$whole.$fraction"}]
}

# stronger cells of the same function and threshold, weakest first
proc stronger_cells {master_name dont_use} {
  regexp {^(.*?)x(p?\d+)(p\d+)?f?_ASAP7_75t_(\w+)$} $master_name -> function - - vt
  set strength [drive_strength $master_name]
  set cells [dict create]
  foreach lib_cell [get_lib_cells */${function}x*_ASAP7_75t_$vt] {
    set name [get_name $lib_cell]
    if {![regexp "^${function}x(p?\\d+)(p\\d+)?f?_ASAP7_75t_$vt\$" $name]} continue
    set skip 0
    foreach pattern $dont_use {
      if {[string match $pattern $name]} { set skip 1 }
    }
    if {$skip || [drive_strength $name] <= $strength} continue
    dict set cells $name [drive_strength $name]
  }
  set cells [lsort -real -index 1 -stride 2 $cells]
  return [dict keys $cells]
}

set macro_pin_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* DHL* DLL* ICG*}
set over [macro_pin_slews]
puts "macro input pins above their aim before: [llength $over]"

# raise the drivers
set resized 0
foreach entry $over {
  set pin [get_pins [lindex $entry 1]]
  if {[get_property $pin slew_max] <= [macro_pin_aim $pin]} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set inst [get_cells -of_objects $driver]
  set dbinst [[ord::get_db_block] findInst [get_full_name $inst]]
  if {$dbinst eq "NULL" || [$dbinst isDoNotTouch] || [[$dbinst getMaster] isBlock]} continue
  foreach master [stronger_cells [get_property $inst ref_name] $macro_pin_dont_use] {
    replace_cell [get_full_name $inst] $master
    incr resized
    if {[get_property $pin slew_max] <= [macro_pin_aim $pin]} break
  }
}
puts "macro pin drivers raised: $resized"

# a buffer for each pin still above the aim, worst first, at the pin
set buffered 0
set block [ord::get_db_block]
foreach entry [macro_pin_slews] {
  set pin [get_pins [lindex $entry 1]]
  if {[get_property $pin slew_max] <= [macro_pin_aim $pin]} continue
  set iterm [$block findITerm [get_full_name $pin]]
  set box [$iterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  insert_buffer -buffer_cell $macro_pin_buffer -load_pins [list $pin] -location [list $x $y] \
      -buffer_name macro_pin_buffer -net_name macro_pin_net
  incr buffered
}
puts "macro pin buffers: $buffered"

# The drivers of control pins stay as sized, since repair would otherwise turn a buffer there into a
# hold cell, which lies on the arbiter path and is too weak for the pin.
set kept_drivers 0
foreach macro [get_cells -filter "ref_name =~ fakeram*" *] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {![regexp {^(addr_in|ce_in|we_in)} [get_property $pin lib_pin_name]]} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set dbinst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      if {$dbinst ne "NULL" && ![$dbinst isDoNotTouch]} {
        $dbinst setDoNotTouch 1
        incr kept_drivers
      }
    }
  }
}
puts "macro control pin drivers kept: $kept_drivers"

set over [macro_pin_slews]
puts "macro input pins above their aim after: [llength $over]"
foreach entry [lrange $over 0 9] {
  puts "  [format %.1f [lindex $entry 0]] ps [lindex $entry 1]"
}
