lassign $argv def_file out_file
if {$out_file eq ""} {
  error "usage: views_pins.tcl ROUTED.def PIN_ORDER"
}

# header and pins section of the routed DEF
set channel [open $def_file]
set dbu ""
set die {}
set section ""
while {[gets $channel line] >= 0} {
  if {[string match {[A-Z]*} $line]} {
    regexp {^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> dbu
    if {[regexp {^DIEAREA\s+(.*);} $line -> points]} {
      set die [regexp -all -inline -- {-?\d+} $points]
    }
  }
  if {[string match "PINS *" $line]} {
    while {[gets $channel line] >= 0 && ![regexp {^\s*END\s+PINS} $line]} {
      append section $line\n
    }
    break
  }
}
close $channel
if {$dbu eq "" || [llength $die] < 4 || $section eq ""} {
  error "$def_file: no units, die area or pins section"
}

set xs {}
set ys {}
foreach {x y} $die {
  lappend xs $x
  lappend ys $y
}
set die_lx [tcl::mathfunc::min {*}$xs]
set die_ux [tcl::mathfunc::max {*}$xs]
set die_ly [tcl::mathfunc::min {*}$ys]
set die_uy [tcl::mathfunc::max {*}$ys]

# one statement a pin; supply pins have no edge and stay out of the order
set pins {}
foreach statement [split $section \;] {
  set words [regexp -all -inline {\S+} $statement]
  if {![llength $words]} continue
  if {[lindex $words 0] ne "-"} {
    error "$def_file: cannot read pin statement '[string trim $statement]'"
  }
  set name [lindex $words 1]
  set use SIGNAL
  set shapes {}
  set place {}
  for {set i 2} {$i < [llength $words]} {incr i} {
    switch -- [lindex $words $i] {
      USE {
        set use [lindex $words [incr i]]
      }
      LAYER {
        lassign [lrange $words $i+1 $i+9] layer open1 x1 y1 close1 open2 x2 y2 close2
        if {"$open1$close1$open2$close2" ne "()()"} {
          error "$def_file: cannot read the shape of pin $name"
        }
        lappend shapes [list $layer $x1 $y1 $x2 $y2]
        incr i 9
      }
      PLACED - FIXED - COVER {
        lassign [lrange $words $i+1 $i+5] open x y close orient
        set place [list $x $y $orient]
        incr i 5
      }
    }
  }
  if {$use in {POWER GROUND}} continue
  if {[llength $shapes] != 1 || ![llength $place]} {
    error "$def_file: pin $name has [llength $shapes] shapes and [expr {[llength $place] ? {a} : {no}}] place"
  }
  lassign [lindex $shapes 0] layer x1 y1 x2 y2
  lassign $place x y orient
  if {$orient ne "N"} {
    error "$def_file: pin $name is turned to $orient"
  }
  set lx [expr {$x + min($x1, $x2)}]
  set ux [expr {$x + max($x1, $x2)}]
  set ly [expr {$y + min($y1, $y2)}]
  set uy [expr {$y + max($y1, $y2)}]
  set edges {}
  if {$lx == $die_lx} {lappend edges west}
  if {$ux == $die_ux} {lappend edges east}
  if {$ly == $die_ly} {lappend edges south}
  if {$uy == $die_uy} {lappend edges north}
  if {[llength $edges] != 1} {
    error "$def_file: pin $name touches the edges {$edges} of the die"
  }
  lappend pins [list [lindex $edges 0] $name $layer [expr {($lx + $ux) / 2.0 / $dbu}] [expr {($ly + $uy) / 2.0 / $dbu}]]
}

# west and east edges run from north to south, north and south edges from west to east
set order [open $out_file.new w]
puts $order "edge index port layer x_um y_um"
foreach edge {west north east south} {
  set on_edge [lsearch -all -inline -index 0 $pins $edge]
  if {$edge in {west east}} {
    set on_edge [lsort -real -decreasing -index 4 $on_edge]
  } else {
    set on_edge [lsort -real -increasing -index 3 $on_edge]
  }
  set index 0
  foreach pin $on_edge {
    lassign $pin edge name layer x y
    puts $order [format "%s %d %s %s %.3f %.3f" $edge $index $name $layer $x $y]
    incr index
  }
}
close $order
file rename -force $out_file.new $out_file
