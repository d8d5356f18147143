# Hold at FF of the grade's routed database, for the setup ECO

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

# One corner a session, as sign-off times it: with SS loaded as well, FF
# hold read about 7 ps better.
read_one_corner_views ff
read_db $build/eco/$design.odb
set ::clock_tree_built 1
read_constraints
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Hold slack of every register on an input port's path, and the delay of
# each cell on its worst hold path
file mkdir $build/trim
set table [open $build/trim/hold_ff.tsv w]
foreach path [find_timing_paths -path_delay min -from [all_inputs] -group_path_count 100000 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {[string match */Y $pin] && $previous ne ""} {
      puts $table [join [list $endpoint [get_property $path slack] [file dirname $pin] \
        [expr {$arrival - $previous}]] \t]
    }
    set previous $arrival
  }
}
close $table
