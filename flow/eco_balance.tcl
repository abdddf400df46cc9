# Functional ECO on the released final database: patched cones in, dead gates out, new cells placed
set step_times {}
set step_start [clock seconds]
set flow_corners {SS FF}
source [file join [file dirname [info script]] open.tcl]

set release [file normalize $::env(ECO_RELEASE_BUILD)]
set plan_file $build/eco_balance_plan.txt
set prefix eco_balance
read_db $release/final.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] flow_constraints.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc step_done {name} {
    global step_times step_start
    set now [clock seconds]
    lappend step_times $name [expr {$now - $step_start}]
    puts "eco_balance: $name [expr {$now - $step_start}] s"
    set step_start $now
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc signal_net {net} {
    return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

proc is_register {master_name} {
    return [regexp {^(S?DF|DHL|DLL|ICG)} $master_name]
}

# Drivers and open inputs of the whole design, for the checks before and after
proc connectivity_faults {} {
    global block
    set faults [dict create open {} drivers {}]
    foreach net [$block getNets] {
        if {![signal_net $net]} continue
        set drivers 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                incr drivers
            }
        }
        if {$drivers > 1} {
            dict lappend faults drivers [$net getName]
        }
        if {$drivers == 0 && $loads > 0} {
            dict lappend faults open [$net getName]
        }
    }
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"
                    && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                dict lappend faults open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $faults
}

step_done read

# The release as it stands
set before {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    dict set before [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
}
set faults_before [connectivity_faults]

# Combinational cells whose outputs drive nothing in the release stay as they are
proc dead_cells {} {
    global block
    set dead {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
        if {[is_register [$master getName]]} continue
        set outputs 0
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]] > 0} {
                set loaded 1
                break
            }
            foreach other [$net getITerms] {
                if {$other ne $iterm && [$other isInputSignal]} {
                    set loaded 1
                    break
                }
            }
            if {$loaded} break
        }
        if {$outputs > 0 && !$loaded} {
            lappend dead $inst
        }
    }
    return $dead
}
set dead_in_release {}
foreach inst [dead_cells] {
    dict set dead_in_release [$inst getName] 1
}

# Plan of the cone copy
set plan_nets {}
set plan_cells {}
set plan_flops {}
set plan_icgs {}
set plan_changed {}
set plan_removed {}
set channel [open $plan_file]
foreach line [split [string trimright [read $channel] \n] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        net {
            dict set plan_nets [lindex $fields 1] [lrange $fields 2 end]
        }
        cell {
            lappend plan_cells [lrange $fields 1 end]
        }
        flop {
            lappend plan_flops [lrange $fields 1 end]
        }
        icg {
            lappend plan_icgs [lrange $fields 1 end]
        }
        changed {
            lappend plan_changed [lrange $fields 1 end]
        }
        remove {
            lappend plan_removed [lindex $fields 1]
        }
        default {
            error "eco_balance: plan line not understood: $line"
        }
    }
}
close $channel
puts "eco_balance: plan of [llength $plan_cells] cells, [llength $plan_flops] new flops,\
    [llength $plan_icgs] new clock gates, [llength $plan_changed] changed endpoints,\
    [llength $plan_removed] removals"

remove_fillers
set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL" && [signal_net $net]} {
        dict set touched [$net getName] $net
    }
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "eco_balance: no master $name"
    }
    return $master
}

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_balance: no instance $name in the database"
    }
    return $inst
}

# A port's logic reads it behind the port buffer, where there is one.
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco_balance: no port $name"
    }
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1} {
        set inst [[lindex $iterms 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

# Nets of the plan: new nets, and the database's nets at the cone's edge
set nets {}
set new_flops {}
foreach entry $plan_flops {
    lassign $entry name master data_key output_key
    if {[$block findInst $name] ne "NULL"} {
        error "eco_balance: new flop $name is already in the database"
    }
    set inst [odb::dbInst_create $block [find_master $master] $name]
    set net [odb::dbNet_create $block ${prefix}_net_$output_key]
    [$inst findITerm QN] connect $net
    dict set nets $output_key $net
    dict set new_flops $name $inst
}
set new_icgs {}
foreach entry $plan_icgs {
    set name [lindex $entry 0]
    set inst [odb::dbInst_create $block [find_master [lindex $entry 1]] $name]
    dict set new_icgs $name $inst
}
dict for {key description} $plan_nets {
    if {[dict exists $nets $key]} continue
    set kind [lindex $description 0]
    switch -- $kind {
        new {
            set net [odb::dbNet_create $block ${prefix}_net_$key]
        }
        reg {
            set net [[[find_inst [lindex $description 1]] findITerm QN] getNet]
        }
        flop {
            error "eco_balance: net $key names new flop [lindex $description 1] without its output"
        }
        port {
            set net [port_net [lindex $description 1]]
        }
        release {
            lassign $description - name pin
            set iterm [[find_inst $name] findITerm $pin]
            if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
                error "eco_balance: no output $pin on release cell $name"
            }
            set net [$iterm getNet]
        }
        default {
            error "eco_balance: net kind $kind not understood"
        }
    }
    if {$net eq "NULL"} {
        error "eco_balance: no net in the database for $key ($description)"
    }
    dict set nets $key $net
}

# Cone cells
set new_cells {}
foreach entry $plan_cells {
    set connections [lassign $entry name master]
    set inst [odb::dbInst_create $block [find_master $master] $name]
    foreach connection $connections {
        regexp {^([^=]+)=(.*)$} $connection -> pin key
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco_balance: $master has no pin $pin"
        }
        $iterm connect [dict get $nets $key]
        touch [dict get $nets $key]
    }
    lappend new_cells $inst
}

# Changed endpoints read their new cones
foreach entry $plan_changed {
    lassign $entry name pin key
    set iterm [[find_inst $name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $nets $key]
    touch [dict get $nets $key]
}
foreach entry $plan_flops {
    lassign $entry name master data_key
    set inst [dict get $new_flops $name]
    [$inst findITerm D] connect [dict get $nets $data_key]
    touch [dict get $nets $data_key]
    touch [[$inst findITerm QN] getNet]
}
foreach entry $plan_icgs {
    set connections [lrange $entry 2 end-2]
    set inst [dict get $new_icgs [lindex $entry 0]]
    foreach connection $connections {
        regexp {^([^=]+)=(.*)$} $connection -> pin key
        [$inst findITerm $pin] connect [dict get $nets $key]
        touch [dict get $nets $key]
    }
}
step_done cones

# Clock roots of the release's registers, through the tree's buffers and inverters
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return [list open [$net getName]]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [list icg [$inst getName]]
        }
        if {![regexp {^(BUF|INV|CKINV)} $master]} {
            return [list cell [$inst getName]]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list deep [$net getName]]
}
set registers_by_root {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $new_flops [$inst getName]]} continue
    dict lappend registers_by_root [clock_root [[$inst findITerm CLK] getNet]] $inst
}

# First places: the centre of each new cell's connected pins, repeated so
# that cells reached only through other new cells find a place too
set new_insts [concat $new_cells [dict values $new_flops] [dict values $new_icgs]]
set placed_new {}
proc pin_centre {inst} {
    global placed_new
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![signal_net $net] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
        set sum_x 0
        set sum_y 0
        set count 0
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[$other_inst getPlacementStatus] eq "NONE" && ![dict exists $placed_new $other_inst]} continue
            lassign [$other_inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set sum_x [expr {$sum_x + [$box xMin]}]
            set sum_y [expr {$sum_y + [$box yMin]}]
            incr count
        }
        if {$count > 0} {
            lappend xs [expr {$sum_x / $count}]
            lappend ys [expr {$sum_y / $count}]
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}
set core [$block getCoreArea]
proc set_place {inst location} {
    global core placed_new
    lassign $location x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed_new $inst 1
}
for {set round 0} {$round < 50 && [dict size $placed_new] < [llength $new_insts]} {incr round} {
    set found {}
    foreach inst $new_insts {
        if {[dict exists $placed_new $inst]} continue
        set location [pin_centre $inst]
        if {$location ne ""} {
            lappend found [list $inst $location]
        }
    }
    if {[llength $found] == 0} break
    foreach item $found {
        set_place {*}$item
    }
}
if {[dict size $placed_new] < [llength $new_insts]} {
    error "eco_balance: [expr {[llength $new_insts] - [dict size $placed_new]}] new cells have no placed neighbour"
}
for {set round 0} {$round < 3} {incr round} {
    foreach inst $new_insts {
        set_place $inst [pin_centre $inst]
    }
}


# Spread of the new cells
# Packed at the centre of their pins, the new cells filled up to 82% of the
# squares next to the admission flops, and the router stalled there (runs
# eco_balance_f and eco_balance_i). Incremental global placement with every
# release cell locked starts them at the core's centre and spreads them over
# the free space of the whole die at a target density of its own (0.0992,
# whatever the stage asks; design review, row B46). Spread that way, the
# router still stalled in the map read squares, which carry about 2,000
# release pins each against 1,500 to 1,800 elsewhere (run eco_balance_k), so
# every square of 1,850 release pins or more is closed to the new cells while
# they spread. In this release that is the 18 map read squares and one square
# at x = 110 um, y = 10 um.
set spread_locked {}
foreach inst [$block getInsts] {
    if {[dict exists $placed_new $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend spread_locked $inst
}

set spread_pin_limit 1850
set square [expr {10 * $units}]
set square_pins {}
foreach inst [$block getInsts] {
    if {[dict exists $placed_new $inst] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set key [list [expr {$x / $square}] [expr {$y / $square}]]
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            incr pins
        }
    }
    dict incr square_pins $key $pins
}
set closed {}
dict for {key pins} $square_pins {
    if {$pins < $spread_pin_limit} continue
    lassign $key i j
    lappend closed [odb::dbBlockage_create $block [expr {$i * $square}] [expr {$j * $square}] \
        [expr {($i + 1) * $square}] [expr {($j + 1) * $square}]]
}
puts "eco_balance: [llength $closed] squares of $spread_pin_limit release pins or more closed to the new cells"

# New flops stay at the centres of their pins, so that they find a clock leaf
# and a chain neighbour of their own clock near their logic: spread, the new
# counter flops pulled their gated clock's leaves over 90 um and their clock
# pins slewed up to 626 ps (run eco_balance_l). New cells whose pins centre on a
# closed square stay there too, since pushed out they drove the worst slews.
# Incremental placement works only on cells that are not placed yet.
set anchored {}
foreach inst [concat [dict values $new_flops] [dict values $new_icgs]] {
    dict set anchored $inst 1
}
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    set key [list [expr {$x / $square}] [expr {$y / $square}]]
    if {[dict exists $square_pins $key] && [dict get $square_pins $key] >= $spread_pin_limit} {
        dict set anchored $inst 1
    }
}
puts "eco_balance: [dict size $anchored] new cells kept at the centres of their pins"
foreach inst $new_insts {
    if {![dict exists $anchored $inst]} {
        $inst setPlacementStatus NONE
    }
}
global_placement -incremental -skip_io -routability_driven -timing_driven -density 0.70 -pad_left 1 -pad_right 1
foreach blockage $closed {
    odb::dbBlockage_destroy $blockage
}
foreach inst $spread_locked {
    $inst setPlacementStatus PLACED
}
foreach inst $new_insts {
    $inst setPlacementStatus PLACED
}
step_done spread

proc distance {inst other} {
    lassign [$inst getLocation] x y
    lassign [$other getLocation] u v
    return [expr {abs($x - $u) + abs($y - $v)}]
}

proc nearest {inst candidates} {
    set best NULL
    foreach other $candidates {
        set length [distance $inst $other]
        if {$best eq "NULL" || $length < $best_length} {
            set best $other
            set best_length $length
        }
    }
    return $best
}

# Clocks of new clock gates and flops: a leaf of the released tree, taken
# from the nearest register of the same clock
foreach entry $plan_icgs {
    set inst [dict get $new_icgs [lindex $entry 0]]
    set neighbour [nearest $inst [dict get $registers_by_root [list port [lindex $entry end]]]]
    [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
    touch [[$neighbour findITerm CLK] getNet]
}
# A leaf takes at most eight new flops, so that its slew stays near the
# release's.
set leaf_limit 8
set leaf_loads {}
set flop_domains {}
foreach entry $plan_flops {
    lassign $entry name master data_key output_key clock_kind clock_name clock_age
    set inst [dict get $new_flops $name]
    if {$clock_kind eq "icg" && $clock_age eq "new"} {
        set clock_net [[[dict get $new_icgs $clock_name] findITerm GCLK] getNet]
        set domain [list port [lindex [lsearch -inline -index 0 $plan_icgs $clock_name] end]]
        set neighbour [nearest $inst [dict get $registers_by_root $domain]]
    } else {
        set root [list $clock_kind $clock_name]
        if {![dict exists $registers_by_root $root]} {
            error "eco_balance: no register of the release on clock $root for $name"
        }
        set candidates {}
        foreach register [dict get $registers_by_root $root] {
            set leaf [[[$register findITerm CLK] getNet] getName]
            if {![dict exists $leaf_loads $leaf] || [dict get $leaf_loads $leaf] < $leaf_limit} {
                lappend candidates $register
            }
        }
        if {[llength $candidates] == 0} {
            set candidates [dict get $registers_by_root $root]
        }
        set neighbour [nearest $inst $candidates]
        set clock_net [[$neighbour findITerm CLK] getNet]
        dict incr leaf_loads [$clock_net getName]
        set domain [clock_root [[$neighbour findITerm CLK] getNet]]
        if {$clock_kind eq "icg"} {
            set domain [clock_root [[[find_inst $clock_name] findITerm CLK] getNet]]
        }
    }
    [$inst findITerm CLK] connect $clock_net
    touch $clock_net
    set scan_enable [[$neighbour findITerm SE] getNet]
    [$inst findITerm SE] connect $scan_enable
    touch $scan_enable
    dict set flop_domains $name [lindex $domain 1]
    puts "eco_balance: $name clocked from [$clock_net getName] as [$neighbour getName],\
        [format %.1f [expr {[distance $inst $neighbour] / double($units)}]] um away"
}
foreach entry $plan_icgs {
    set inst [dict get $new_icgs [lindex $entry 0]]
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
        set neighbour [nearest $inst [dict get $registers_by_root [list port [lindex $entry end]]]]
        [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
    }
}

# Scan chains as the release stitched them
set chains {}
set chain_clocks {}
set channel [open $release/reports/scan_chains.tsv]
gets $channel header
while {[gets $channel line] >= 0} {
    lassign [split $line \t] chain clock position name
    dict lappend chains $chain $name
    dict set chain_clocks $chain $clock
}
close $channel

# The load that reads a chain flop's output as the next stage: the next
# flop's SI, or the buffer or port of the chain's output. Placement repair
# left buffers between some stages, and the splice goes in front of them.
proc chain_load {output load} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [$load getNet]
        if {$net eq $output} {
            return $load
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set load [[$driver getInst] findITerm A]
    }
    return NULL
}

proc chain_successor {chain index} {
    global block chains
    set names [dict get $chains $chain]
    set flop [find_inst [lindex $names $index]]
    set output [[$flop findITerm QN] getNet]
    if {$index + 1 < [llength $names]} {
        set next [find_inst [lindex $names $index+1]]
        set load [chain_load $output [$next findITerm SI]]
        if {$load eq "NULL"} {
            error "eco_balance: chain $chain is not stitched from [$flop getName] to [$next getName]"
        }
        return $load
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {[$port getNet] eq $output} {
        return $port
    }
    set driver [net_driver [$port getNet]]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set load [chain_load $output [[$driver getInst] findITerm A]]
        if {$load ne "NULL"} {
            return $load
        }
    }
    error "eco_balance: chain $chain does not reach scan_out\[$chain\] after [$flop getName]"
}

# Removed registers leave their chains
foreach name $plan_removed {
    set inst [find_inst $name]
    set found 0
    dict for {chain names} $chains {
        set index [lsearch -exact $names $name]
        if {$index < 0} continue
        set successor [chain_successor $chain $index]
        set scan_input [[$inst findITerm SI] getNet]
        touch [$successor getNet]
        $successor disconnect
        $successor connect $scan_input
        touch $scan_input
        dict set chains $chain [lreplace $names $index $index]
        set found 1
    }
    if {!$found} {
        error "eco_balance: removed register $name is in no chain"
    }
    dict set removed_outputs $name [[$inst findITerm QN] getNet]
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    odb::dbInst_destroy $inst
}

# New flops join the nearest chain of their clock after its nearest flop.
# A synchronizer's first stage never goes last, where the port would read it.
# The core chains stay within the scan target's 10% of each other in length,
# so a chain that has reached it takes no more flops.
set chain_balance 1.10
set chain_report {}
foreach entry $plan_flops {
    set name [lindex $entry 0]
    set inst [dict get $new_flops $name]
    set domain [dict get $flop_domains $name]
    set shortest ""
    dict for {chain names} $chains {
        if {[dict get $chain_clocks $chain] ne $domain} continue
        if {$shortest eq "" || [llength $names] < $shortest} {
            set shortest [llength $names]
        }
    }
    # A flop on the new flop's own clock leaf goes first, since a hop between
    # leaves of different latency missed hold by up to 125 ps once extracted
    # (run eco_balance_l).
    set clock_net [[$inst findITerm CLK] getNet]
    set best ""
    set best_shared 0
    dict for {chain names} $chains {
        if {[dict get $chain_clocks $chain] ne $domain} continue
        if {$domain eq "core_clk" && [llength $names] + 1 > $chain_balance * $shortest} continue
        for {set index 0} {$index < [llength $names]} {incr index} {
            set other [find_inst [lindex $names $index]]
            set shared [expr {[[$other findITerm CLK] getNet] eq $clock_net}]
            set length [distance $inst $other]
            if {$best eq "" || $shared > $best_shared || ($shared == $best_shared && $length < $best_length)} {
                set best [list $chain $index]
                set best_length $length
                set best_shared $shared
            }
        }
    }
    if {$best eq ""} {
        error "eco_balance: no chain on $domain for $name"
    }
    lassign $best chain index
    set names [dict get $chains $chain]
    if {$index == [llength $names] - 1 && [string match *sync.stage1* $name]} {
        set next [find_inst [lindex $names $index]]
        set scan_input [[$next findITerm SI] getNet]
        [$inst findITerm SI] connect $scan_input
        [$next findITerm SI] disconnect
        [$next findITerm SI] connect [[$inst findITerm QN] getNet]
        set position $index
    } else {
        set successor [chain_successor $chain $index]
        set previous_output [$successor getNet]
        $successor disconnect
        $successor connect [[$inst findITerm QN] getNet]
        [$inst findITerm SI] connect $previous_output
        set position [expr {$index + 1}]
    }
    touch [[$inst findITerm SI] getNet]
    touch [[$inst findITerm QN] getNet]
    dict set chains $chain [linsert $names $position $name]
    lappend chain_report [list $name $chain $position [lindex $names $index]]
    puts "eco_balance: $name into chain $chain at $position, after [lindex $names $index],\
        [format %.1f [expr {$best_length / double($units)}]] um away"
}
set channel [open $reports/scan_chains.tsv w]
puts $channel "chain\tclock\tposition\tinstance"
foreach chain [lsort -integer [dict keys $chains]] {
    set position 0
    foreach name [dict get $chains $chain] {
        puts $channel "$chain\t[dict get $chain_clocks $chain]\t$position\t$name"
        incr position
    }
}
close $channel
step_done clocks_and_chains

# Sweep of gates that drive nothing, until none is left
set swept {}
while {1} {
    set dead {}
    foreach inst [dead_cells] {
        if {![dict exists $dead_in_release [$inst getName]] && [dict exists $before [$inst getName]]} {
            lappend dead $inst
        }
    }
    if {[llength $dead] == 0} break
    foreach inst $dead {
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
        lappend swept [$inst getName]
        odb::dbInst_destroy $inst
    }
}
set empty_nets 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        dict unset touched $name
        continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr empty_nets
    }
}
if {[info exists removed_outputs]} {
    dict for {name net} $removed_outputs {
        if {[$block findNet [$net getName]] ne "NULL" && [llength [$net getITerms]] > 0} {
            error "eco_balance: the output of removed register $name still drives logic"
        }
    }
}
puts "eco_balance: [llength $swept] gates swept, $empty_nets empty nets removed"
step_done sweep

# Repair of the new logic
# Release cells away from the new and changed nets are held, with their
# nets. The resizer cannot buffer a net with a held load, so the release
# cells on those nets stay free, and repair may size them too. Buffer
# removal, cloning and pin swaps stay off.
# The constraints are read again, since their register lists were made
# before the new flops existed.
source [file join [file dirname [info script]] flow_constraints.tcl]
proc repair_new_logic {} {
    global block before touched slew_margin cap_margin setup_margin_place
    estimate_parasitics -placement
    set held {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} continue
        set boundary 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $touched [$net getName]]} {
                set boundary 1
                break
            }
        }
        if {!$boundary} {
            lappend held $inst
        }
    }
    foreach net [$block getNets] {
        if {[signal_net $net] && ![dict exists $touched [$net getName]]} {
            lappend held $net
        }
    }
    foreach object $held {
        $object setDoNotTouch 1
    }
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $setup_margin_place -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    repair_timing -hold -hold_margin 10
    foreach object $held {
        $object setDoNotTouch 0
    }
}

# Placement of the new and resized cells alone. A threshold swap keeps the
# cell's footprint and stays in place.
proc footprint {master_name} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} base
    return $base
}
proc place_new_cells {} {
    global block before
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[footprint [lindex [dict get $before $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Nets of new, resized and moved cells
proc touch_changed_cells {} {
    global block before
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] master location orient
            if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]
                    && $orient eq [$inst getOrient]} continue
        }
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
}

repair_new_logic
step_done repair
place_new_cells
step_done placement

# Repair after legalization
# Legalization moves the new cells off the centres of their pins. Setup at SS
# fell from +10.1 to -94.1 ps with placement estimates on run eco_balance_e's
# placed database, and a second repair there took it back to +9.0 ps with 14
# more cells.
touch_changed_cells
repair_new_logic
place_new_cells
estimate_parasitics -placement
set setup_placed [sta::worst_slack -max -corner ss]
set hold_placed [sta::worst_slack -min -corner ff]
puts "eco_balance: setup [format %.1f $setup_placed] ps at SS, hold [format %.1f $hold_placed] ps at FF after placement"
step_done repair_placed

# Changes against the release, and the nets to route again
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend added $name
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
        continue
    }
    lassign [dict get $before $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized $name
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        lappend moved $name
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
}
set removed [expr {[dict size $before] + [llength $added] - [llength [$block getInsts]]}]
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        dict unset touched $name
        continue
    }
    dict set touched $name $net
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco_balance: [llength $added] cells added, $removed removed, [llength $resized] resized,\
    [llength $moved] moved, [dict size $touched] nets to route again"

# Consistency of the patched netlist
set failures {}
foreach entry [concat $plan_changed $plan_flops] {
    if {[llength $entry] == 3} {
        lassign $entry name pin key
    } else {
        lassign $entry name - key
        set pin D
    }
    set net [[[find_inst $name] findITerm $pin] getNet]
    set expected [dict get $nets $key]
    set reached 0
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        if {$net eq $expected} {
            set reached 1
            break
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || [dict exists $before [[$driver getInst] getName]]
                || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {!$reached} {
        lappend failures "$name/$pin does not reach its new cone"
    }
}
set faults_after [connectivity_faults]
foreach kind {open drivers} {
    set new_faults {}
    foreach item [dict get $faults_after $kind] {
        if {$item ni [dict get $faults_before $kind]} {
            lappend new_faults $item
        }
    }
    if {[llength $new_faults] > 0} {
        lappend failures "[llength $new_faults] new [dict get {open {open inputs} drivers {nets with several drivers}} $kind]:\
            [lrange $new_faults 0 9]"
    }
}
if {[llength $failures] > 0} {
    write_db $build/eco_balance_failed.odb
    error "eco_balance: [join $failures {; }]"
}
step_done checks


# Report
set report [open $reports/eco_balance.txt w]
puts $report "cells_added [llength $added]"
puts $report "cells_removed $removed"
puts $report "cells_resized [llength $resized]"
puts $report "cells_moved [llength $moved]"
puts $report "nets_changed [dict size $touched]"
puts $report "setup at SS [format %.1f $setup_placed] ps, hold at FF [format %.1f $hold_placed] ps, placement estimates"
puts $report "cone cells [llength $plan_cells], repair cells [expr {[llength $added] - [llength $plan_cells] - [llength $plan_flops] - [llength $plan_icgs]}]"
puts $report "gates swept [llength $swept], registers removed [llength $plan_removed]"
puts $report "new flops [llength $plan_flops], new clock gates [llength $plan_icgs], changed endpoints [llength $plan_changed]"
puts $report ""
foreach item $chain_report {
    lassign $item name chain position after
    puts $report "new flop $name chain $chain position $position after $after"
}
foreach name $swept {
    puts $report "swept $name"
}
foreach name $plan_removed {
    puts $report "removed $name"
}
foreach name $resized {
    puts $report "resized $name"
}
foreach name $moved {
    puts $report "moved $name"
}
puts $report ""
foreach {name seconds} $step_times {
    puts $report [format "%-28s %8d s" $name $seconds]
}
close $report

write_db $build/eco_balance_place.odb
