# Liberty model and parasitics of the final database at one corner (VIEW_CORNER)

# Only this corner's libraries are loaded. With several corners in a session,
# the model takes its clock-to-output arcs from the slowest one, and the fast
# view would hide hold misses at the top level.
set flow_corners [list [string toupper $::env(VIEW_CORNER)]]
source [file join [file dirname [info script]] open.tcl]
read_db $build/final.odb

set views $build/views
file mkdir $views
set name ${top}_[string tolower $flow_corners]

# Parasitics
# The kit has a single set of extraction rules, so the SS and FF files are alike.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$name.spef
read_spef $views/$name.spef

# Constraints without the input drivers
# The model starts its input arcs from an ideal edge. The BUFx4 that the SDC
# puts on every input would otherwise be folded into each setup and hold figure.
set model_sdc $build/timing_model/$name.sdc
file mkdir [file dirname $model_sdc]
set source [open $sdc_func]
set target [open $model_sdc w]
foreach line [split [read $source] "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $target $line
    }
}
close $source
close $target
set clock_tree_built 1
read_sdc $model_sdc

# Model
write_timing_model -library_name $name -cell_name $top $views/$name.lib

# Output arcs timed at each load
# write_timing_model takes the driver's delay at the whole net's load off an
# output's clock-to-output figure and adds back its delay at the table's load,
# which drops the block's own wire, and it times outputs with late paths only.
# Every output is therefore timed here at each load of the table, on its late
# and its early path, and the late figures go into the model's output tables
# and the early ones into the early model beside it.
# The model's arcs carry no derate, since the top level applies its own.
unset_timing_derate
set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16 184.32}
set timed $build/timing_model/${name}_outputs.tsv
set channel [open $timed w]
puts $channel "port\tedge\tpath\tload_ff\tdelay_ps\tslew_ps"
# A load set after the parasitics are read keeps stale delays on some nets
# and drops the wire from others, so the parasitics are read again each time.
foreach load $loads {
    set_load $load [all_outputs]
    read_spef $views/$name.spef
    foreach port [get_ports -filter "direction == output"] {
        set port_name [get_full_name $port]
        foreach edge {rise fall} {
            foreach {path_delay path_name} {max late min early} {
                set path [lindex [find_timing_paths -${edge}_to $port -path_delay $path_delay] 0]
                if {$path eq ""} continue
                set point [lindex [get_property $path points] end]
                set slew [get_property $port slew_${path_delay}_$edge]
                puts $channel "$port_name\t$edge\t$path_name\t$load\t[get_property $point arrival]\t$slew"
            }
        }
    }
}
close $channel
exec python3 $root/flow/model_outputs.py $views/$name.lib $timed $views/${name}_early.lib
