# Macro placement, keep-outs and fences

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Margins, in um
set halo 10.0
set edge_strip 30.0
set channel 60.0
set map_channel 60.0
if {[info exists ::env(FOLD_BANK_CHANNEL)]} {
    set channel $::env(FOLD_BANK_CHANNEL)
}
set north_strip 20.0
set south_strip 45.0

proc find_macro {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]u_macro\$" $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro_placement: [llength $found] macros match $wrapper"
    }
    return [lindex $found 0]
}

proc to_grid {value} {
    expr {round($value * 200.0) / 200.0}
}

# Columns of these SRAMs routed cleanly with their top edge 0.8 um above a multiple of 6.9 um,
# so both rows are moved to that grid, the south row up and the north row down.
proc top_on_grid {top direction} {
    set steps [expr {($top - 0.8) / 6.9}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
    to_grid [expr {$steps * 6.9 + 0.8}]
}

set heap_bank0 [find_macro u_heap_bank0]
set heap_bank1 [find_macro u_heap_bank1]
set bitmap_bank0 [find_macro u_bitmap_bank0]
set bitmap_bank1 [find_macro u_bitmap_bank1]
set stage_bank0 [find_macro u_stage_bank0]
set stage_bank1 [find_macro u_stage_bank1]
set stage_bank2 [find_macro u_stage_bank2]
set stage_bank3 [find_macro u_stage_bank3]
set group_map [find_macro u_group_map]

# Sizes after the quarter turn
set bank_master [$heap_bank0 getMaster]
set bank_width [expr {[$bank_master getHeight] / double($dbu)}]
set bank_height [expr {[$bank_master getWidth] / double($dbu)}]
set map_master [$group_map getMaster]
set map_width [expr {[$map_master getHeight] / double($dbu)}]
set map_height [expr {[$map_master getWidth] / double($dbu)}]

# Columns
set pocket [expr {$core_urx - $core_llx - 2 * $edge_strip - 4 * $bank_width - 2 * $channel}]
set column0 [to_grid [expr {$core_llx + $edge_strip}]]
set column1 [to_grid [expr {$column0 + $bank_width + $channel}]]
set column2 [to_grid [expr {$column1 + $bank_width + $pocket}]]
set column3 [to_grid [expr {$column2 + $bank_width + $channel}]]
set map_column [to_grid [expr {$column2 - $map_channel - $map_width}]]

# The compact layout (FOLD_FLOORPLAN=compact) sets the group map in the middle of the north pocket, so that
# the south pocket needs no width for it.
set layout [expr {[info exists ::env(FOLD_FLOORPLAN)] ? $::env(FOLD_FLOORPLAN) : "rows"}]
if {$layout eq "compact"} {
    set map_column [to_grid [expr {($column1 + $bank_width + $column2 - $map_width) / 2.0}]]
}

# The group map's west edge is moved west onto a gcell line. An edge inside a gcell leaves that column
# partly blocked, and the router then ran one track over at the corners of the column, where the wires
# along the map's foot and top turn into its west face (runs c0-15b and c0-16a).
set map_column [to_grid [expr {floor($map_column / 6.9 + 1e-9) * 6.9}]]

# Rows
set south_top [top_on_grid [expr {$core_lly + $south_strip + $bank_height}] up]
set south_row [to_grid [expr {$south_top - $bank_height}]]
set north_top [top_on_grid [expr {$core_ury - $north_strip}] down]
set north_row [to_grid [expr {$north_top - $bank_height}]]

# The group map stands one met5 strap pitch above the staging row's foot, so that the straps of the
# south row still land on its ring bars. The rows under it then carry the south pins' logic and the
# wires from the column to staging bank 2, which overflowed the 45 um strip at its south-west corner.
set map_lift 110.4
set map_row [to_grid [expr {$south_row + $map_lift}]]

# In the compact layout the north row's foot stands a whole number of strap pitches above the south row's,
# as high as the north strip allows, so that all nine macros share one set of met5 straps. Two sets 6.9 um
# apart would make the grid builder drop one.
if {$layout eq "compact"} {
    set north_row [to_grid [expr {$south_row + floor(($north_row - $south_row) / $map_lift) * $map_lift}]]
    set north_top [to_grid [expr {$north_row + $bank_height}]]
}

# In the north pocket the heap logic has the rows under the group map, next to both heap faces and the
# band, and the north pins come down beside it.
if {$layout eq "compact"} {
    set map_row [to_grid [expr {$north_row + $map_lift}]]
}

# Orientations
# R90 puts the port 0 data face east and its control face south. MXR90 is the same turn
# mirrored east-west, for the banks east of a pocket, so that both data faces look inward.
set placements [list \
    $bitmap_bank0 $column0 $north_row R90 \
    $heap_bank0 $column1 $north_row R90 \
    $heap_bank1 $column2 $north_row MXR90 \
    $bitmap_bank1 $column3 $north_row MXR90 \
    $stage_bank0 $column0 $south_row R90 \
    $stage_bank1 $column1 $south_row R90 \
    $stage_bank2 $column2 $south_row MXR90 \
    $stage_bank3 $column3 $south_row MXR90 \
    $group_map $map_column $map_row MXR90]

# place_macro misreads the extent of MXR90, so the database is set directly. With the
# orientation set first, the location is the lower-left corner of the turned macro.
foreach {inst x y orientation} $placements {
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# Halos
# Rows are cut around each macro so that neither taps nor cells land in the halo. A hard
# placement blockage would do the same, but the global placer counts every blockage against
# each fence region and then diverges.
cut_rows -halo_width_x $halo -halo_width_y $halo


# Band fences
# The registers and the self-test have no pins of their own. They are fenced into the middle of
# the band, so that the band keeps room for the pass-through bits and the map-update assembly. The
# fence also takes the logic that feeds only those units' cells, such as the counters' incrementers
# and the read multiplexer, which synthesis leaves without a unit name. Left outside, that logic sat at
# the fence's east side with every counter bit's nets across the fence edge, and in C0 the last global
# route kept 1 to 3 edges over capacity there. The fence is sized at 45% density, as the placer's
# target. The tag table stays out of the fence: synthesis keeps no unit
# name on its lookup multiplexer, which the placer then pulls south, so a fenced table sent every
# entry bit across the south pocket's mouth and overflowed global routing.
set band_bottom [expr {$south_top + $halo}]
set band_top [expr {$north_row - $halo}]
set band_height [expr {$band_top - $band_bottom}]
set fence_density 0.45

set members {}
set member_area 0.0
foreach pattern {{u_registers[./]} {u_self_test[./]}} {
    set count 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp "^$pattern" $name] && ![[$inst getMaster] isBlock]} {
            lappend members $inst
            set master [$inst getMaster]
            set member_area [expr {$member_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
            incr count
        }
    }
    puts "macro_placement: $count cells match $pattern for the band fence"
}

# Logic whose every load is in the fence joins it, cone by cone, except logic that a memory's outputs
# feed. That logic stays beside its memory, so that a reduction of a read word, such as the self-test's
# port-1 check, takes its result into the fence and not the 32 read-data bits.
set memory_fed [dict create]
set frontier {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            lappend frontier [$iterm getNet]
        }
    }
}
while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
        foreach load [$net getITerms] {
            set inst [$load getInst]
            set master [$inst getMaster]
            if {[$load getIoType] ne "INPUT" || [$master isBlock] || [$master isSequential]} continue
            if {[dict exists $memory_fed [$inst getName]]} continue
            dict set memory_fed [$inst getName] 1
            foreach iterm [$inst getITerms] {
                if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
    }
    set frontier $next
}
puts "macro_placement: [dict size $memory_fed] logic cells fed by memory outputs stay out of the band fence"

set in_fence [dict create]
foreach inst $members {
    dict set in_fence [$inst getName] 1
}
set absorbed 0
for {set pass 0} {$pass < 16} {incr pass} {
    set added 0
    foreach inst [$block getInsts] {
        if {[dict exists $in_fence [$inst getName]] || [[$inst getMaster] isBlock]} continue
        if {[dict exists $memory_fed [$inst getName]]} continue
        set loads 0
        set outside 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" || [$iterm isOutputSignal] == 0} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]] > 0} {
                set outside 1
                break
            }
            foreach load [$net getITerms] {
                if {[$load getIoType] ne "INPUT"} continue
                incr loads
                if {![dict exists $in_fence [[$load getInst] getName]]} {
                    set outside 1
                    break
                }
            }
        }
        if {$outside || $loads == 0} continue
        dict set in_fence [$inst getName] 1
        lappend members $inst
        set master [$inst getMaster]
        set member_area [expr {$member_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr added
    }
    incr absorbed $added
    if {$added == 0} break
}
puts "macro_placement: $absorbed logic cells join the band fence"

# One fence for both units
set fence_width [expr {min($member_area / $fence_density / $band_height, $pocket)}]
set fence_left [to_grid [expr {($core_llx + $core_urx - $fence_width) / 2.0}]]
set fence_right [to_grid [expr {$fence_left + $fence_width}]]
if {[llength $members] > 0} {
    set region [odb::dbRegion_create $block band]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region \
        [expr {round($fence_left * $dbu)}] [expr {round($band_bottom * $dbu)}] \
        [expr {round($fence_right * $dbu)}] [expr {round($band_top * $dbu)}]
    set group [odb::dbGroup_create $region band]
    foreach inst $members {
        $group addInst $inst
    }
}

puts [format "macro_placement: pocket %.1f um, band %.1f um, fence %.1f x %.1f um" \
    $pocket $band_height $fence_width $band_height]
