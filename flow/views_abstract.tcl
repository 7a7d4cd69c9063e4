set timing_corners {}
source flow/views.tcl

write_abstract_lef -bloat_occupied_layers $reports_dir/abstract.lef

# Obstructions stay on M1 to M7 and on the M8 mesh. M9 holds nothing but the supply pins, so it is
# left open for the top's straps, and the threshold-voltage layers mean nothing to the router.
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7 M8}
set source [open $reports_dir/abstract.lef]
set target [open $out_file.new w]
set in_obstructions 0
set keep 1
while {[gets $source line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
    set keep 1
  } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set keep [expr {$layer in $obstruction_layers}]
  }
  if {$keep} {
    puts $target $line
  }
}
close $source
close $target
file rename -force $out_file.new $out_file
