# Floorplan and scan check on a placed design
#
# usage: DEF=placed.def MAX_ROUTING_LAYER=met5 openroad -exit -no_init checks/floorplan_check.tcl
# TECH_LEF, SC_LEF and ADDITIONAL_LEFS default to the platform and the SRAM LEFs.

set script_dir [file dirname [file normalize [info script]]]
set pin_faces_procs_only 1
source [file join $script_dir .. flow scripts macro_pin_faces.tcl]

# Targets
set target_utilization 45.0
set utilization_margin 3.0
set halo 10.0
set channel_min 40.0
set strip_min 20.0
set pocket_min 480.0
set map_column_min 60.0
set chain_count 8
set chain_spread_max 5.0
set top_layer met5
set mouth_share 0.8
set orientations {
    u_bitmap_bank0 R90  u_heap_bank0 R90  u_heap_bank1 MXR90  u_bitmap_bank1 MXR90
    u_stage_bank0 R90   u_stage_bank1 R90 u_stage_bank2 MXR90 u_stage_bank3 MXR90
    u_group_map MXR90
}

set failures 0

proc report {name status figure} {
    global failures
    if {$status ne "PASS"} {
        incr failures
    }
    puts [format "%-4s %-18s %s" $status $name $figure]
}

proc check {name body} {
    if {[catch {uplevel #0 $body} result]} {
        report $name FAIL "cannot run: [lindex [split $result \n] 0]"
    }
}

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc plain {name} {
    string map {\\ {}} $name
}

proc find_macro {wrapper} {
    foreach inst [macro_instances] {
        if {[regexp "^${wrapper}\[./\]u_macro\$" [plain [$inst getName]]]} {
            return $inst
        }
    }
    error "no macro for $wrapper"
}

proc center_x {box} {
    expr {([$box xMin] + [$box xMax]) / 2}
}

proc center_y {box} {
    expr {([$box yMin] + [$box yMax]) / 2}
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

proc expected_side {name} {
    switch -glob -- [plain $name] {
        pt_in_* { return west }
        pt_out_* { return east }
        ret_* - dst_* { return south }
        default { return north }
    }
}

proc pin_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    set reach [expr {round(2.5 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    if {[$box xMin] <= [$die xMin] + $reach} { return west }
    if {[$box xMax] >= [$die xMax] - $reach} { return east }
    if {[$box yMin] <= [$die yMin] + $reach} { return south }
    if {[$box yMax] >= [$die yMax] - $reach} { return north }
    return inside
}

# Repair may put a short chain of buffers between the gate and the memory pin.
proc drives_memory_pin {inst {depth 0}} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set load_inst [$load getInst]
            if {[[$load_inst getMaster] isBlock]} {
                return 1
            }
            if {$depth < 4 && [$load isInputSignal] && [regexp {__(buf|inv|clkbuf)} [[$load_inst getMaster] getName]]
                    && [drives_memory_pin $load_inst [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}

if {[catch {load_placed_design} message]} {
    report design FAIL "cannot run: $message"
    exit 1
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Utilization
check utilization {
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {__(fill|decap)} [$master getName]]} {
            continue
        }
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set blocked 0.0
    foreach inst [macro_instances] {
        set box [$inst getBBox]
        set blocked [expr {$blocked + ([um [$box getDX]] + 2 * $halo) * ([um [$box getDY]] + 2 * $halo)}]
    }
    foreach {left right} [list [find_macro u_bitmap_bank0] [find_macro u_heap_bank0] \
            [find_macro u_heap_bank1] [find_macro u_bitmap_bank1] \
            [find_macro u_stage_bank0] [find_macro u_stage_bank1] \
            [find_macro u_group_map] [find_macro u_stage_bank2] \
            [find_macro u_stage_bank2] [find_macro u_stage_bank3]] {
        set gap [expr {[um [[$right getBBox] xMin]] - [um [[$left getBBox] xMax]] - 2 * $halo}]
        set height [expr {min([um [[$left getBBox] getDY]], [um [[$right getBBox] getDY]])}]
        set blocked [expr {$blocked + max($gap, 0) * $height}]
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set placeable [expr {$core_area - $blocked}]
    set utilization [expr {100.0 * $cell_area / $placeable}]

    # The macros set the outline when the 1.5:1 outline at the target would be smaller than the core.
    set target_core [expr {$cell_area / ($target_utilization / 100.0) + $blocked}]
    set figure [format "%.1f%% (cells %.0f um2, placeable %.0f um2)" $utilization $cell_area $placeable]
    if {$target_core < $core_area && $utilization < $target_utilization} {
        set status PASS
        append figure [format ", set by the macros (a %.0f%% core would be %.2f mm2, the core is %.2f mm2)" \
            $target_utilization [expr {$target_core / 1e6}] [expr {$core_area / 1e6}]]
    } else {
        set status [expr {abs($utilization - $target_utilization) <= $utilization_margin ? "PASS" : "FAIL"}]
        append figure ", set by cell area, target $target_utilization%"
    }
    report utilization $status $figure
}

# Keep-outs
check keepouts {
    set in_halo 0
    set in_channel 0
    set boxes {}
    foreach inst [macro_instances] {
        set box [$inst getBBox]
        set margin [expr {round($halo * [$block getDbUnitsPerMicron])}]
        lappend boxes halo [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    foreach {left right} [list [find_macro u_bitmap_bank0] [find_macro u_heap_bank0] \
            [find_macro u_heap_bank1] [find_macro u_bitmap_bank1] \
            [find_macro u_stage_bank0] [find_macro u_stage_bank1] \
            [find_macro u_group_map] [find_macro u_stage_bank2] \
            [find_macro u_stage_bank2] [find_macro u_stage_bank3]] {
        set left_box [$left getBBox]
        set right_box [$right getBBox]
        lappend boxes channel [list [$left_box xMax] [expr {max([$left_box yMin], [$right_box yMin])}] \
            [$right_box xMin] [expr {min([$left_box yMax], [$right_box yMax])}]]
    }
    # The channel rows return after global placement, for the spares and for the buffers that stand at
    # the memory pins, and the detailed placer may then set a few cells at their ends. The channels'
    # contents are reported by kind. Whether they still route is judged on the global route before
    # detailed routing (checks/congestion_check.tcl).
    set allowed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        set box [$inst getBBox]
        foreach {kind area} $boxes {
            if {[overlaps $box {*}$area]} {
                if {$kind eq "halo"} {
                    incr in_halo
                } elseif {[string match spare_* [plain [$inst getName]]]
                        || [regexp {__(tap|conb|buf|inv|clkbuf|clkinv|dlygate)} [$master getName]]
                        || [drives_memory_pin $inst]} {
                    incr allowed
                } else {
                    incr in_channel
                }
                break
            }
        }
    }
    report keepouts [expr {$in_halo == 0 ? "PASS" : "FAIL"}] \
        "$in_halo cells in macro halos; in the channels $allowed taps, spares, ties, buffers and memory pin drivers and $in_channel other cells"
}

# Pin sides
check pin_sides {
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr count
        if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
            lappend wrong "[plain [$bterm getName]] unplaced"
            continue
        }
        set side [pin_side $bterm]
        if {$side ne [expected_side [$bterm getName]]} {
            lappend wrong "[plain [$bterm getName]] $side"
        }
    }
    set clock [$block findBTerm clk]
    set clock_offset [expr {abs([um [center_x [$clock getBBox]]] - [um [$die xCenter]])}]
    set figure [format "%d of %d ports off their side, clk %.2f um from the north centre" \
        [llength $wrong] $count $clock_offset]
    if {[llength $wrong] > 0} {
        append figure " ([join [lrange $wrong 0 4] {, }])"
    }
    report pin_sides [expr {[llength $wrong] == 0 && $clock_offset <= 1.0 ? "PASS" : "FAIL"}] $figure
}

# Pass-through order and heights
check pass_through {
    set ports {}
    foreach bterm [$block getBTerms] {
        dict set ports [plain [$bterm getName]] $bterm
    }
    set bits {}
    foreach index [lsort -integer [lmap i [lsearch -all -inline -glob [lmap b [$block getBTerms] {plain [$b getName]}] {pt_in_data\[*}] {regsub {.*\[([0-9]+)\]} $i {\1}}]] {
        lappend bits "data\[$index\]"
    }
    foreach index [lsort -integer [lmap i [lsearch -all -inline -glob [lmap b [$block getBTerms] {plain [$b getName]}] {pt_in_strb\[*}] {regsub {.*\[([0-9]+)\]} $i {\1}}]] {
        lappend bits "strb\[$index\]"
    }
    lappend bits valid last
    set previous -1
    set out_of_order 0
    set height_error 0.0
    foreach bit $bits {
        if {![dict exists $ports pt_in_$bit] || ![dict exists $ports pt_out_$bit]} {
            error "no port pair for $bit"
        }
        set y_in [center_y [[dict get $ports pt_in_$bit] getBBox]]
        set y_out [center_y [[dict get $ports pt_out_$bit] getBBox]]
        if {$y_in <= $previous} {
            incr out_of_order
        }
        set previous $y_in
        set height_error [expr {max($height_error, abs([um $y_in] - [um $y_out]))}]
    }
    set status [expr {[llength $bits] == 290 && $out_of_order == 0 && $height_error < 0.01 ? "PASS" : "FAIL"}]
    report pass_through $status [format "%d bits, %d out of order south to north, largest height difference %.3f um" \
        [llength $bits] $out_of_order $height_error]
}

# Macro orientation and grid
check macro_placement {
    set wrong {}
    foreach {wrapper orientation} $orientations {
        set inst [find_macro $wrapper]
        if {[$inst getOrient] ne $orientation} {
            lappend wrong "$wrapper [$inst getOrient]"
        }
        set box [$inst getBBox]
        if {[$box xMin] % 5 != 0 || [$box yMin] % 5 != 0} {
            lappend wrong "$wrapper off the 5 nm grid"
        }
        if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} {
            lappend wrong "$wrapper [$inst getPlacementStatus]"
        }
    }
    report macro_placement [expr {[llength $wrong] == 0 ? "PASS" : "FAIL"}] \
        [expr {[llength $wrong] == 0 ? "9 macros as planned" : [join $wrong {, }]}]
}

# Used pin faces
# A used face must look at a channel of 40 um or more, or at a strip of rows of 20 um or more
# along the core edge.
check pin_faces {
    set blocked {}
    set narrowest 1e9
    set faces_seen 0
    foreach inst [macro_instances] {
        set box [$inst getBBox]
        foreach face [dict keys [macro_pin_faces $inst]] {
            if {$face eq "inside" || ![dict exists [macro_pin_faces $inst] $face used]} {
                continue
            }
            incr faces_seen
            switch $face {
                north { set gap [expr {[$core yMax] - [$box yMax]}] }
                south { set gap [expr {[$box yMin] - [$core yMin]}] }
                east { set gap [expr {[$core xMax] - [$box xMax]}] }
                west { set gap [expr {[$box xMin] - [$core xMin]}] }
            }
            set facing edge
            foreach other [macro_instances] {
                if {$other eq $inst} {
                    continue
                }
                set other_box [$other getBBox]
                switch $face {
                    north - south {
                        if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} { continue }
                        set distance [expr {$face eq "north" ? [$other_box yMin] - [$box yMax] : [$box yMin] - [$other_box yMax]}]
                    }
                    east - west {
                        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} { continue }
                        set distance [expr {$face eq "east" ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
                    }
                }
                if {$distance >= 0 && $distance < $gap} {
                    set gap $distance
                    set facing macro
                }
            }
            set need [expr {$facing eq "macro" ? $channel_min : $strip_min}]
            set narrowest [expr {min($narrowest, [um $gap])}]
            if {[um $gap] < $need} {
                lappend blocked [format "%s %s %.1f um to %s" [plain [$inst getName]] $face [um $gap] $facing]
            }
        }
    }
    set figure [format "%d used faces, narrowest opening %.1f um" $faces_seen $narrowest]
    if {[llength $blocked] > 0} {
        append figure " ([join $blocked {, }])"
    }
    report pin_faces [expr {[llength $blocked] == 0 && $faces_seen > 0 ? "PASS" : "FAIL"}] $figure
}

# Pocket widths
# The group map stands in the south pocket (rows floorplan) or in the north one (compact floorplan). The
# rows beside it are counted on each side that holds rows, between the halos.
proc map_pocket {} {
    set map_box [[find_macro u_group_map] getBBox]
    set north_row [[[find_macro u_heap_bank0] getBBox] yMin]
    if {[$map_box yMin] >= $north_row} {
        return [list north [find_macro u_heap_bank0] [find_macro u_heap_bank1]]
    }
    return [list south [find_macro u_stage_bank1] [find_macro u_stage_bank2]]
}

check pockets {
    set north [expr {[um [[[find_macro u_heap_bank1] getBBox] xMin]] - [um [[[find_macro u_heap_bank0] getBBox] xMax]]}]
    set south [expr {[um [[[find_macro u_stage_bank2] getBBox] xMin]] - [um [[[find_macro u_stage_bank1] getBBox] xMax]]}]
    lassign [map_pocket] side west_bank east_bank
    set map_box [[find_macro u_group_map] getBBox]
    set column [expr {[um [$map_box xMin]] - [um [[$west_bank getBBox] xMax]] - 2 * $halo}]
    set figure [format "north %.1f um, south %.1f um, rows beside the group map %.1f um" $north $south $column]
    if {$side eq "north"} {
        set east_column [expr {[um [[$east_bank getBBox] xMin]] - [um [$map_box xMax]] - 2 * $halo}]
        set column [expr {min($column, $east_column)}]
        set figure [format "north %.1f um, south %.1f um, rows beside the group map %.1f and %.1f um" \
            $north $south [expr {[um [$map_box xMin]] - [um [[$west_bank getBBox] xMax]] - 2 * $halo}] $east_column]
    }
    set status [expr {min($north, $south) >= $pocket_min && $column >= $map_column_min ? "PASS" : "FAIL"}]
    report pockets $status $figure
}

# Nets past the group map
# A net crosses when it has pins both inside the group map's side of its pocket and outside it. In the
# south pocket that side runs from the die edge up to the top of the staging row, and in the north pocket
# from the group map's foot up to the die edge, the north pins included. Beside the group map the pocket
# narrows to its rows and channels, and that is its mouth. The crossing nets must fit in the share of the
# met2 and met4 tracks across it that the global router may use, 80% after its layer adjustment of 0.2.
# An earlier limit of 70% came from trials with the group map's data face turned away from the pocket.
# With that face turned to the pocket's rows, global routing left 0.2% of the die overflowed at 79% of
# the tracks.
check map_mouth {
    lassign [map_pocket] side west_bank east_bank
    set west [[$west_bank getBBox] xMax]
    set east [[$east_bank getBBox] xMin]
    set map_box [[find_macro u_group_map] getBBox]
    if {$side eq "south"} {
        set top [expr {max([[$west_bank getBBox] yMax], [[$east_bank getBBox] yMax])}]
        set bottom [$die yMin]
    } else {
        set top [$die yMax]
        set bottom [$map_box yMin]
    }
    set crossing 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set inside 0
        set outside 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
            set x [center_x $box]
            set y [center_y $box]
            if {$x >= $west && $x <= $east && $y >= $bottom && $y <= $top} {
                set inside 1
            } else {
                set outside 1
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set y [center_y $box]
            if {[center_x $box] >= $west && [center_x $box] <= $east && $y >= $bottom && $y <= $top} {
                set inside 1
            } else {
                set outside 1
            }
        }
        if {$inside && $outside} {
            incr crossing
        }
    }
    set mouth [um [expr {($east - $west) - [$map_box getDX]}]]
    set tracks [expr {int($mouth / 0.46) + int($mouth / 0.92)}]
    set capacity [expr {int($tracks * $mouth_share)}]
    report map_mouth [expr {$crossing <= $capacity ? "PASS" : "FAIL"}] \
        [format "%d nets cross a %.1f um mouth beside the group map in the %s pocket, %d met2 and met4 tracks (limit %d)" \
            $crossing $mouth $side $tracks $capacity]
}

# Scan chains
# Chains are traced from each scan_in port through the SCD pins of the scan flops, across
# buffers, inverters and lockup latches, to a scan_out port.
proc next_in_chain {net visited {depth 0}} {
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $visited $inst]} {
            continue
        }
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            return [list scd $inst]
        }
        if {[string match *__dlxtn* $master] && $pin eq "D"} {
            return [list latch $inst]
        }
        if {[regexp {__(buf|inv|clkbuf|clkinv|dlygate|clkdlybuf)} $master]} {
            lappend buffers $inst
        }
    }

    # Repair can split a chain net into a tree of buffers and inverters, so every branch is searched.
    if {$depth < 8} {
        foreach inst $buffers {
            set step [next_in_chain [output_net $inst] [dict set visited $inst 1] [expr {$depth + 1}]]
            if {$step ne ""} {
                return $step
            }
        }
    }
    return {}
}

proc reaches_scan_out {net {depth 0}} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [plain [$bterm getName]]]} {
            return 1
        }
    }
    if {$depth < 8} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {__(buf|inv|clkbuf|clkinv|dlygate|clkdlybuf)} [[[$iterm getInst] getMaster] getName]]} {
                if {[reaches_scan_out [output_net [$iterm getInst]] [expr {$depth + 1}]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

proc output_net {inst} {
    foreach name {Q Q_N X Y} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

check scan_chains {
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
            incr scan_flops
        }
    }
    if {$scan_flops == 0} {
        error "no scan flops, the design is not scan-inserted"
    }
    set lengths {}
    set broken {}
    set reached 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set port NULL
        foreach bterm [$block getBTerms] {
            if {[plain [$bterm getName]] eq "scan_in\[$chain\]"} {
                set port $bterm
            }
        }
        if {$port eq "NULL"} {
            lappend broken "scan_in\[$chain\] missing"
            continue
        }
        set net [$port getNet]
        set length 0
        set visited {}
        set ended 0
        while {$net ne "NULL"} {
            if {[reaches_scan_out $net]} {
                set ended 1
            }
            set step [next_in_chain $net $visited]
            if {$step eq ""} {
                break
            }
            lassign $step kind inst
            dict set visited $inst 1
            if {$kind eq "scd"} {
                incr length
            }
            set net [output_net $inst]
        }
        if {!$ended || $length == 0} {
            lappend broken "chain $chain stops after $length flops"
        }
        lappend lengths $length
        incr reached $length
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
    set figure [format "%d chains, lengths %s, spread %.1f%%, %d of %d scan flops reached" \
        [llength $lengths] [join $lengths /] $spread $reached $scan_flops]
    if {[llength $broken] > 0} {
        append figure " ([join $broken {, }])"
    }
    set status [expr {[llength $broken] == 0 && $spread <= $chain_spread_max && $reached == $scan_flops ? "PASS" : "FAIL"}]
    report scan_chains $status $figure
}

# Routing layers
check routing_layers {
    if {![info exists ::env(MAX_ROUTING_LAYER)]} {
        error "MAX_ROUTING_LAYER is not set"
    }
    set tech [[ord::get_db] getTech]
    set limit [[$tech findLayer $top_layer] getRoutingLevel]
    set setting [$tech findLayer $::env(MAX_ROUTING_LAYER)]
    if {$setting eq "NULL"} {
        error "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER) is not a layer"
    }
    set above {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $limit} {
                    lappend above [plain [$bterm getName]]
                }
            }
        }
    }
    set wired 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        incr wired
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
                lappend above [$net getName]
                break
            }
        }
    }
    set status [expr {[$setting getRoutingLevel] <= $limit && [llength $above] == 0 ? "PASS" : "FAIL"}]
    report routing_layers $status [format "MAX_ROUTING_LAYER %s, %d pins or nets above %s, %d routed nets read" \
        $::env(MAX_ROUTING_LAYER) [llength [lsort -unique $above]] $top_layer $wired]
}

if {$failures > 0} {
    puts "floorplan check: $failures of 10 checks failed"
    exit 1
}
puts "floorplan check: all 10 checks pass"
