set corner $::env(VIEW_CORNER)
set timing_corners [list $corner]
source flow/views.tcl

read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $reports_dir/model_$corner.lib

# The model carries the corner's nominal conditions but no operating_conditions group, which
# integration reads to tell the corners apart, so one is added from those nominal values.
set source [open $reports_dir/model_$corner.lib]
set text [read $source]
close $source
foreach name {process temperature voltage} {
  if {![regexp "\n(\[ \t\]*)nom_$name : (\[-0-9.eE+\]+);" $text -> indent nominal($name)]} {
    error "the timing model of $corner gives no nom_$name"
  }
}
set condition_name [string map {- M . P} [format "PVT_%gV_%gC" $nominal(voltage) $nominal(temperature)]]
set conditions [join [list \
    "${indent}operating_conditions ($condition_name) \{" \
    "${indent}  process : [format %g $nominal(process)];" \
    "${indent}  temperature : [format %g $nominal(temperature)];" \
    "${indent}  voltage : [format %g $nominal(voltage)];" \
    "${indent}\}" \
    "${indent}default_operating_conditions : $condition_name;"] \n]
regexp -indices "\n\\s*nom_voltage : \[^\n\]*" $text place
set at [lindex $place 1]
set text [string range $text 0 $at]\n$conditions[string range $text $at+1 end]
set target [open $out_file.new w]
puts -nonewline $target $text
close $target
file rename -force $out_file.new $out_file
