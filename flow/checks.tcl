proc read_constraints {file} {
  with_output_to_variable messages { read_sdc $file }
  puts -nonewline $messages
  if {[regexp {WARNING|ERROR|Warning|Error} $messages]} {
    error "$file names objects that do not exist or sets nothing"
  }
}

proc check_constraints {report} {
  with_output_to_variable text { check_setup -verbose }
  set file [open $report w]
  puts -nonewline $file $text
  close $file
  if {[string trim $text] ne ""} {
    puts $text
    error "check_setup found unclocked registers, unconstrained endpoints or missing port delays (see $report)"
  }
}

proc check_supplies_floorplan {} {
  foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
  }
}

proc check_supplies {} {
  set open_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open_pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open_pins]} {
    error "[llength $open_pins] supply pins are unconnected, such as [lrange $open_pins 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      error "macro $name is turned to [$inst getOrient]"
    }
    set box [$inst getBBox]
    set lx [$box xMin]
    set ly [$box yMin]
    set ux [$box xMax]
    set uy [$box yMax]
    if {$lx < [$core xMin] || $ly < [$core yMin] || $ux > [$core xMax] || $uy > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {($lx - [$core xMin]) % $site_width || ($ly - [$core yMin]) % $row_height} {
      error "macro $name is off the placement grid"
    }
    foreach {other olx oly oux ouy} $boxes {
      if {$lx < $oux && $olx < $ux && $ly < $ouy && $oly < $uy} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name $lx $ly $ux $uy
  }
}
