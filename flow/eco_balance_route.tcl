# Routing of the ECO's placed database
set step_times {}
set step_start [clock seconds]
source [file join [file dirname [info script]] open.tcl]
read_db $build/eco_balance_place.odb
set block [ord::get_db_block]

proc step_done {name} {
    global step_times step_start
    set now [clock seconds]
    lappend step_times $name [expr {$now - $step_start}]
    puts "eco_balance_route: $name [expr {$now - $step_start}] s"
    set step_start $now
}

proc signal_net {net} {
    return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

# Router markers as the report lists them
proc count_markers {report} {
    set channel [open $report]
    set count [regexp -all -line {^violation type: } [read $channel]]
    close $channel
    return $count
}

# Marker lists of an earlier run's rounds would be read as this run's.
file delete -force $reports/eco_drc.rpt $reports/eco_second_drc.rpt
step_done read

# Nets routed again
# Only nets whose pins changed lost their wires in the placement stage. Every
# other net keeps its wires, and global and detailed routing leave them and
# their release guides as they are unless a marker makes the router move one.
# Routing every signal net again detoured release nets through the map
# tables' region, and the release map read paths came out 294 ps short of
# setup (run eco_balance_g).
set changed 0
set kept 0
foreach net [$block getNets] {
    if {![signal_net $net]} continue
    if {[$net getWire] eq "NULL"} {
        incr changed
    } else {
        incr kept
    }
}
puts "eco_balance_route: $changed changed nets, $kept nets keep their wires"

# Supply pins
# The final stage puts a pin on each M9 strap, so the release's pins go here
# and come back there with the same shapes.
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} continue
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
}

# Global routing
# The release's adjustments hold back M2 and M3 for pin access and the layers
# above for the router. With the new cells in, they overflowed 331 to 395
# gcells in a column at x = 100 to 110 um, and only 103 of those held a new
# net. M4 to M7 therefore give back half their hold-back, which left none.
set eco_adjustments {}
foreach {layer adjustment} $routing_adjustments {
    if {$layer in {M2 M3}} {
        lappend eco_adjustments $layer $adjustment
    } else {
        lappend eco_adjustments $layer [expr {$adjustment / 2.0}]
    }
}
foreach {layer adjustment} $eco_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $reports/eco_balance_congestion.rpt
file delete -force $congestion_report
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $congestion_report
# Among the kept wires the changed nets overflow about 1,950 gcells, in the
# map tables' region where the release's own routing is densest. The router
# works them out, so the stage stops on its markers, not on overflow.
set overflow 0
set overflow_tracks 0
if {[file exists $congestion_report]} {
    set channel [open $congestion_report]
    foreach {- tracks} [regexp -all -inline {overflow:(\d+)} [read $channel]] {
        incr overflow
        set overflow_tracks [expr {max($overflow_tracks, $tracks)}]
    }
    close $channel
}
puts "eco_balance_route: $overflow overflowed gcells after global routing at $eco_adjustments,\
    at most $overflow_tracks tracks over"

global_connect
write_db $build/eco_balance_global_route.odb
step_done global_route

# Detailed routing as the release's stage runs it
# The router can stop with DRT-1231 on a pin of a net that kept its wires.
# The stage log names the pin, and the net's wires go as well before the
# next attempt.
set route_passes [expr {[info exists ::env(ECO_BALANCE_ROUTE_PASSES)] ? $::env(ECO_BALANCE_ROUTE_PASSES) : 20}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set log $build/logs/eco_balance_route.log
set unreachable {}
set attempt 1
while {[catch {
    detailed_route \
        -output_drc $reports/route_drc.rpt \
        -drc_report_iter_step 1 \
        -droute_end_iter $route_passes \
        -verbose 1
} message]} {
    if {![string match *DRT-1231* $message] || ![file exists $log] || $attempt >= 5} {
        error $message
    }
    set channel [open $log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    set destroyed 0
    foreach {- pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            set iterm [$block findITerm [string map {\\ {}} $pin]]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco_balance_route: no net for pin $pin without access point"
        }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
        dict set unreachable [$net getName] $pin
    }
    if {$destroyed == 0} {
        error "eco_balance_route: DRT-1231 again on nets already without wires"
    }
    puts "eco_balance_route: attempt $attempt stopped at pins without access, [dict size $unreachable] nets routed again"
    incr attempt
}
set markers [count_markers $reports/route_drc.rpt]
step_done detailed_route

# Report
# Markers left here go to the release's ECO rounds, which work on them and
# fail on any new one.
set report [open $reports/eco_balance_route.txt w]
puts $report "nets_changed $changed"
puts $report "nets_rerouted [expr {$changed + [dict size $unreachable]}]"
puts $report "nets that kept their wires $kept"
puts $report "overflowed gcells $overflow at $eco_adjustments, at most $overflow_tracks tracks over"
puts $report "router markers $markers after at most $route_passes passes, $attempt attempts,\
    [dict size $unreachable] nets for pins without access"
puts $report ""
foreach {name seconds} $step_times {
    puts $report [format "%-28s %8d s" $name $seconds]
}
close $report

# The release's router went from 1,567 markers to 2 in its last ten passes,
# and its ECO rounds then cleared the rest. Many more than that would keep
# the rounds busy for hours, so the stage stops there.
set marker_limit 1000
if {$markers > $marker_limit} {
    write_db $build/eco_balance_route_markers.odb
    error "eco_balance_route: $markers router markers after $route_passes passes, more than $marker_limit"
}
write_db $build/detail_route.odb
