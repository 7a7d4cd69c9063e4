lassign $argv out_file driver
set mode_files [lrange $argv 2 end]
if {$driver ni {keep drop}} {
  error "usage: views_constraints.tcl OUT keep|drop SDC..."
}
if {![llength $mode_files]} {
  error "no constraints given for $out_file: the sign-off configuration names no SDC for this mode"
}

# Files of the project that a mode's SDC sources are written inline, so the copy needs nothing
# beyond the sign-off command's own sdc.tcl. A source by a computed path cannot be followed and
# stops the copy.
proc inline {file} {
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set text ""
  foreach line $lines {
    if {[regexp {^\s*source\s+(.+?)\s*$} $line -> path]} {
      if {[regexp {[][$]} $path]} {
        error "$file: cannot follow '$line'"
      }
      if {[file pathtype $path] eq "relative"} {
        append text [inline $path]
        continue
      }
    }
    append text $line\n
  }
  return $text
}

set text ""
foreach file $mode_files {
  append text [inline $file]
}

# The timing model counts an input's driving cell into every arc that starts at that input,
# and the top adds its own driver again, so the model's copy leaves the driving cells out.
if {$driver eq "drop"} {
  set kept {}
  set continued 0
  foreach line [split $text \n] {
    if {$continued || [regexp {^\s*set_driving_cell\M} $line]} {
      set continued [string match {*\\} $line]
      continue
    }
    if {[string first set_driving_cell $line] >= 0 && ![regexp {^\s*#} $line]} {
      error "$out_file: cannot take out the driving cell from '$line'"
    }
    lappend kept $line
  }
  set text [join $kept \n]
}

set old ""
if {[file exists $out_file]} {
  set channel [open $out_file]
  set old [read $channel]
  close $channel
}
if {$old ne $text} {
  file mkdir [file dirname $out_file]
  set channel [open $out_file w]
  puts -nonewline $channel $text
  close $channel
}
