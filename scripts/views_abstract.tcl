# Hand-off LEF abstract and Liberty model read back in OpenROAD, with the block placed in a wrapper

source [file join [file dirname [info script]] .. flow config.tcl]
set_thread_count 1

set corner [string tolower $::env(VIEWS_CORNER)]
set views [file normalize [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]]
set out [file normalize [expr {[info exists ::env(VIEWS_OUT)] ? $::env(VIEWS_OUT) : $build}]]
set lef [expr {[info exists ::env(VIEWS_LEF)] ? $::env(VIEWS_LEF) : "$views/$top.lef"}]
set liberty [expr {[info exists ::env(VIEWS_LIB)] ? $::env(VIEWS_LIB) : "$views/${top}_$corner.lib"}]
set early_liberty $views/${top}_${corner}_early.lib
set netlist $views/$top.v
set work $out/abstract_$corner
file mkdir $work
set failures 0

proc result {status name detail} {
    global failures
    if {$status eq "FAIL"} {
        incr failures
    }
    puts "$status $name: $detail"
}

proc finish {} {
    global failures corner
    puts "views_abstract: $corner, $failures failed"
    exit [expr {$failures > 0 ? 1 : 0}]
}

# Kit and block views
source $platform/liberty_suppressions.tcl
read_lef $tech_lef
foreach cell_lef $cell_lefs {
    read_lef $cell_lef
}
read_lef $lef
foreach lib [cell_libs [string toupper $corner]] {
    read_liberty $lib
}

# The top level times late paths against the model and early paths against
# the early model, as the wrapper does here.
read_liberty -max $liberty
read_liberty -min $early_liberty

# Ports of the netlist view
set source [open $netlist]
set header {}
while {[gets $source line] >= 0} {
    if {[regexp {^\s*(wire|[A-Za-z_][A-Za-z0-9_]*\s+\S+\s*\()} $line] && [dict size $header] > 0} break
    if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $line -> direction msb lsb name]} {
        if {$msb eq ""} {
            dict set header $name $direction
        } else {
            for {set bit $lsb} {$bit <= $msb} {incr bit} {
                dict set header "$name\[$bit\]" $direction
            }
        }
    }
}
close $source

# Ports of the abstract
set master [[ord::get_db] findMaster $top]
set abstract {}
if {$master eq "NULL"} {
    result FAIL lef_ports "no macro $top in [file tail $lef]"
    finish
}
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
        continue
    }
    dict set abstract [$mterm getName] [string tolower [$mterm getIoType]]
}

# Ports of each model
proc model_ports {file} {
    global top supplies
    set source [open $file]
    set head [read $source 4000]
    close $source
    set ports {}
    if {![regexp -line {^\s*library\s*\(\s*(\w+)\s*\)} $head -> library]} {
        return $ports
    }
    foreach lib_pin [get_lib_pins -quiet $library/$top/*] {
        if {[$lib_pin is_bus] || [get_name $lib_pin] in $supplies} continue
        dict set ports [get_name $lib_pin] [get_property $lib_pin direction]
    }
    return $ports
}
set model [model_ports $liberty]
set early_model [model_ports $early_liberty]

# Each view against the netlist
foreach {view ports file} [list lef $abstract $lef lib $model $liberty early_lib $early_model $early_liberty] {
    set absent {}
    set extra {}
    set turned {}
    dict for {name direction} $header {
        if {![dict exists $ports $name]} {
            lappend absent $name
        } elseif {[dict get $ports $name] ne $direction} {
            lappend turned $name
        }
    }
    dict for {name direction} $ports {
        if {![dict exists $header $name]} {
            lappend extra $name
        }
    }
    if {[llength $absent] + [llength $extra] + [llength $turned] > 0 || [dict size $header] == 0} {
        result FAIL ${view}_ports "[file tail $file] against [dict size $header] netlist ports:\
            missing {[lrange $absent 0 4]} ([llength $absent]), extra {[lrange $extra 0 4]} ([llength $extra]),\
            direction {[lrange $turned 0 4]} ([llength $turned])"
    } else {
        result PASS ${view}_ports "[file tail $file] has the [dict size $header] ports of the netlist, directions alike"
    }
}
if {$failures > 0} {
    finish
}

# Wrapper
proc port_clock {name} {
    if {[string match apb_* $name] || $name in {scan_in[7] scan_out[7]}} {
        return apb_pclk
    }
    return core_clk
}
set direct {core_clk apb_pclk core_rst_n apb_presetn scan_en test_mode}
set buses {}
dict for {name direction} $header {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        dict set buses $bus [expr {[dict exists $buses $bus] ? max([dict get $buses $bus], $bit) : $bit}]
    }
}
set ports {}
set declarations {}
set flops {}
set connections {}
set handled {}
dict for {name direction} $header {
    set bus $name
    regexp {^(\w+)\[\d+\]$} $name -> bus
    if {$bus in $handled} continue
    lappend handled $bus
    lappend ports $bus
    set range [expr {[dict exists $buses $bus] ? "\[[dict get $buses $bus]:0\] " : ""}]
    lappend declarations "    $direction $range$bus;"
    if {$bus in $direct} {
        lappend connections "        .$bus\($bus\)"
        continue
    }
    set bits [list $bus]
    if {[dict exists $buses $bus]} {
        set bits {}
        for {set bit [dict get $buses $bus]} {$bit >= 0} {incr bit -1} {
            lappend bits "$bus\[$bit\]"
        }
    }
    set wires {}
    foreach bit $bits {
        set wire "block_[regsub -all {\W} $bit _]"
        lappend wires $wire
        lappend declarations "    wire $wire;"
        set flop "flop_[regsub -all {\W} $bit _]"
        set clock [port_clock $bit]
        if {$direction eq "input"} {
            lappend flops "    DFFHQNx1_ASAP7_75t_R $flop (.CLK($clock), .D($bit), .QN($wire));"
        } else {
            lappend flops "    DFFHQNx1_ASAP7_75t_R $flop (.CLK($clock), .D($wire), .QN($bit));"
        }
    }
    lappend connections "        .$bus\(\{[join $wires {, }]\}\)"
}
set wrapper_path $work/${top}_wrapper.v
set wrapper [open $wrapper_path w]
puts $wrapper "module ${top}_wrapper ([join $ports {, }]);"
puts $wrapper [join $declarations "\n"]
puts $wrapper [join $flops "\n"]
puts $wrapper "    $top u_block (\n[join $connections ",\n"]\n    );"
puts $wrapper "endmodule"
close $wrapper
read_verilog $wrapper_path
link_design ${top}_wrapper

# Floorplan
# The block's origin sits on a common multiple of every routing pitch, the
# site and the row height, so that its pins land on the wrapper's tracks.
set margin 17.28
set block_keep_out [expr {[info exists ::env(VIEWS_KEEP_OUT)] ? $::env(VIEWS_KEEP_OUT) : 2.0}]
set block_width [expr {[$master getWidth] / 1000.0}]
set block_height [expr {[$master getHeight] / 1000.0}]
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]]
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set instance [$block findInst u_block]
$instance setOrient R0
$instance setLocation [expr {round($margin * 1000)}] [expr {round($margin * 1000)}]
$instance setPlacementStatus FIRM

# Keep-out around the block
# The abstract blocks M1 to M3 up to the block's edge, and flops placed
# against it left M2 wires within the spacing rule of that obstruction.
set keep_out [expr {round($block_keep_out * 1000)}]
set outline [$instance getBBox]
odb::dbBlockage_create $block [expr {[$outline xMin] - $keep_out}] [expr {[$outline yMin] - $keep_out}] \
    [expr {[$outline xMax] + $keep_out}] [expr {[$outline yMax] + $keep_out}]

# Wrapper pins on the block's own edges, so that each flop stands between two
# pins on one side
set edges {top {dec_* core_clk core_rst_n} bottom {dsp_*} right {rob_* bru_*}}
set by_edge {top {} bottom {} right {} left {}}
foreach port [get_ports *] {
    set edge left
    foreach {side patterns} $edges {
        foreach pattern $patterns {
            if {[string match $pattern [get_name $port]]} {
                set edge $side
            }
        }
    }
    dict lappend by_edge $edge $port
}
dict for {edge ports_on_edge} $by_edge {
    set_io_pin_constraint -region $edge:* -pin_names $ports_on_edge
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 0.5

# Placement
global_placement -density 0.6 -skip_io
detailed_placement
if {[catch {check_placement -verbose} message]} {
    result FAIL placement $message
} else {
    result PASS placement "[expr {[llength [$block getInsts]] - 1}] flops placed around the block, legal"
}

# Clocks and timing through the model
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_groups -asynchronous -group core_clk -group apb_pclk
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {core_rst_n apb_presetn}]
set_load 8 [all_outputs]
source $platform/setRC.tcl
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
    -sink_clustering_enable
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Pins without an arc in the model (unused inputs and tied outputs) are left
# out. Every other pin must be reached by a timed path.
set untimed {}
set arcless {}
dict for {name direction} $header {
    if {$name in $direct} continue
    set pin [get_pins "u_block/$name"]
    set arcs 0
    foreach clock {core_clk apb_pclk} {
        incr arcs [llength [get_timing_edges -from [get_pins u_block/$clock] -to $pin]]
    }
    if {$arcs == 0} {
        lappend arcless $name
        continue
    }
    set key [expr {$direction eq "input" ? "-to" : "-from"}]
    if {[llength [find_timing_paths $key $pin -path_delay max]] == 0} {
        lappend untimed $name
    }
}
if {[llength $untimed] > 0} {
    result FAIL model_arcs "[llength $untimed] block pins with arcs but no timed path, first [lrange $untimed 0 4]"
} else {
    result PASS model_arcs "every block pin with an arc is timed through the model,\
        [llength $arcless] pins without an arc ([lrange $arcless 0 2] ...)"
}
report_checks -path_delay max -through [get_pins u_block/*] -format full_clock_expanded -digits 1
report_checks -path_delay min -through [get_pins u_block/*] -format full_clock_expanded -digits 1
result INFO wrapper_setup_ps "worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]], no repair in the wrapper"
result INFO wrapper_hold_ps "worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]], no repair in the wrapper"

# Routing to the block's pins
# Routing reads the abstract alone, so one corner's session routes
# (VIEWS_ROUTE=0 skips it). Each router pass covers the whole die, most of it
# over the block, at about ten minutes a pass on one thread, so the pass count
# is kept small. What remains after them is counted as a failure.
if {[info exists ::env(VIEWS_ROUTE)] && !$::env(VIEWS_ROUTE)} {
    write_db $work/${top}_wrapper.odb
    finish
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_route -verbose
detailed_route -output_drc $work/route_drc.rpt -droute_end_iter 3 -verbose 1
set markers 0
if {[file exists $work/route_drc.rpt]} {
    set report [open $work/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
set unrouted {}
foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [[$iterm getMTerm] getName]
    }
}
if {$markers > 0 || [llength $unrouted] > 0} {
    result FAIL routing "$markers router markers, [llength $unrouted] block pins unrouted, first [lrange $unrouted 0 4]"
} else {
    result PASS routing "every connected block pin routed to its flop, no router marker"
}
write_db $work/${top}_wrapper.odb

finish
