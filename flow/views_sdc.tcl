set timing_corners {SS FF}
source flow/views.tcl
set mode $::env(VIEW_MODE)
set source_file $::env(VIEW_SDC)

# timing as sign-off reads it
read_spef -corner SS $::env(VIEW_SPEF_SS)
read_spef -corner FF $::env(VIEW_SPEF_FF)
set ::clock_tree_built 1
read_constraints $source_file
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $reports_dir/${mode}_written.sdc

# The written file loses every comment, so the reason given for each exception in the mode's own
# constraints, the last comment of its paragraph, is put back above the first line of the same
# command.
set exception_commands {create_generated_clock set_case_analysis set_false_path set_multicycle_path
  set_max_delay set_min_delay set_clock_groups set_disable_timing set_sense set_clock_sense
  set_logic_zero set_logic_one set_logic_dc}
set channel [open $source_file]
set source_lines [split [read $channel] \n]
close $channel
set reasons {}
set comment {}
set in_comment 0
foreach line $source_lines {
  if {[string trim $line] eq ""} {
    set comment {}
    set in_comment 0
    continue
  }
  if {[regexp {^\s*#} $line]} {
    if {!$in_comment} {
      set comment {}
    }
    lappend comment [string trim $line]
    set in_comment 1
    continue
  }
  set in_comment 0
  set command [lindex [regexp -inline {^\s*([a-z_]+)} $line] 1]
  if {$command in $exception_commands} {
    if {![llength $comment]} {
      error "$source_file: '[string trim $line]' has no reason in its paragraph"
    }
    set reason [join $comment \n]
    if {![dict exists $reasons $command] || $reason ni [dict get $reasons $command]} {
      dict lappend reasons $command $reason
    }
  }
}

# unit line of the mode's constraints
set unit_line [lsearch -inline -regexp $source_lines {^#\s*times in}]
if {$unit_line eq ""} {
  error "$source_file: no line that gives the units"
}

# With both corners loaded every macro derate is written once for each corner's copy of its library,
# and each driving cell names the slow library, so repeated lines and that library are left out as
# are the written file's own banner lines.
set channel [open $reports_dir/${mode}_written.sdc]
set written [split [string trimright [read $channel] \n] \n]
close $channel
set text "$unit_line\n"
set placed {}
set seen {}
foreach line $written {
  if {[string match #* $line] || [dict exists $seen $line]} continue
  dict set seen $line 1
  regsub {^(set_driving_cell) -library \S+} $line {\1} line
  set command [lindex [regexp -inline {^([a-z_]+)} $line] 1]
  if {$command in $exception_commands && $command ni $placed} {
    if {![dict exists $reasons $command]} {
      error "the written constraints hold '$line', which has no reason in $source_file"
    }
    append text [join [dict get $reasons $command] \n]\n
    lappend placed $command
  }
  append text $line\n
}
foreach command [dict keys $reasons] {
  if {$command ni $placed} {
    error "$source_file sets $command, which the written constraints lack"
  }
}

set target [open $out_file.new w]
puts -nonewline $target $text
close $target
file rename -force $out_file.new $out_file
