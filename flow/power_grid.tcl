source flow/settings.tcl
source flow/checks.tcl
set read_layout_views 0
source flow/libraries.tcl
read_db $results_dir/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bumps sit on a 50 um grid for each rail, with VSS offset by half a pitch. The M9 pitch divides the
# bump pitch an odd number of times, so the straps of the two rails alternate and each bump lands on
# a strap of its own rail.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
    -spacing [expr {$m9_pitch / 2 - $m9_width}] -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# the SRAMs' supply pins are M4 bars across their full width; the M5 straps that cross them are
# joined to every bar.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_supplies_floorplan

# feed points for static drop, one per bump, as sign-off's [power] sources
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set sources [open $results_dir/power_sources.toml w]
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {[$wire xMin] / double($dbu)}] [expr {[$wire xMax] / double($dbu)}]]
    }
  }
  set points {}
  set phase [expr {$net eq "VDD" ? 0.0 : $bump_pitch / 2}]
  for {set x [expr {$core_lx + $bump_offset + $phase}]} {$x < $core_ux} {set x [expr {$x + $bump_pitch}]} {
    set landed 0
    foreach strap $straps {
      if {[lindex $strap 0] <= $x && $x <= [lindex $strap 1]} {
        set landed 1
      }
    }
    if {!$landed} {
      error "no $net strap on M9 under the bumps at x = [format %.3f $x] um"
    }
    for {set y [expr {$core_ly + $bump_offset + $phase}]} {$y < $core_uy} {set y [expr {$y + $bump_pitch}]} {
      lappend points [format {["M9", %.3f, %.3f]} $x $y]
    }
  }
  puts $sources "sources.$net = \[\n    [join [lsort $points] ",\n    "],\n\]"
}
close $sources

write_db $results_dir/power_grid.odb
