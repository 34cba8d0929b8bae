# Pin placement by side

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Ports by name, bus bits in ascending order
# The database keeps bus brackets escaped (ret_data\[0\]), so names are compared without the
# backslashes and passed back as stored.
proc plain {name} {
    string map {\\ {}} $name
}

proc bit_index {name} {
    set name [plain $name]
    if {[regexp {\[([0-9]+)\]$} $name -> index]} {
        return $index
    }
    return -1
}

proc compare_bits {a b} {
    set a [plain $a]
    set b [plain $b]
    set base_a [regsub {\[[0-9]+\]$} $a {}]
    set base_b [regsub {\[[0-9]+\]$} $b {}]
    if {$base_a ne $base_b} {
        return [string compare $base_a $base_b]
    }
    expr {[bit_index $a] - [bit_index $b]}
}

proc ports_of {bus} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[regsub {\[[0-9]+\]$} [plain $name] {}] eq $bus} {
            lappend names $name
        }
    }
    lsort -command compare_bits $names
}

proc ports_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern [plain $name]] && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
            lappend names $name
        }
    }
    lsort -command compare_bits $names
}

proc on_track {value offset pitch} {
    expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

# Pass-through
# Both edges use one list of heights, so every bit leaves at the height it enters. The bits
# are spread over the whole core height, which puts about 120 of them over each macro row.
set pass_bits {}
foreach bus {data strb valid last} {
    foreach name [ports_of pt_in_$bus] {
        lappend pass_bits [string range $name 6 end]
    }
}
set met3_pitch 0.68
set pass_pitch [expr {floor(($core_ury - $core_lly) / [llength $pass_bits] / $met3_pitch) * $met3_pitch}]
set pass_bottom [expr {($core_lly + $core_ury) / 2.0 - $pass_pitch * ([llength $pass_bits] - 1) / 2.0}]
set height $pass_bottom
foreach bit $pass_bits {
    set y [on_track $height 0.34 $met3_pitch]
    place_pin -pin_name pt_in_$bit -layer met3 -location [list 0 $y] -pin_size {2.0 0.3} -force_to_die_boundary
    place_pin -pin_name pt_out_$bit -layer met3 -location [list $die_width $y] -pin_size {2.0 0.3} \
        -force_to_die_boundary
    set height [expr {$height + $pass_pitch}]
}

# North and south edges
# Neighbouring pins alternate between met2 and met4, so each layer sees twice the pin pitch.
proc place_row {names left pitch edge} {
    global die_height
    set y [expr {$edge eq "north" ? $die_height : 0}]
    set x $left
    set index 0
    foreach name $names {
        if {$index % 2 == 0} {
            place_pin -pin_name $name -layer met2 -location [list [on_track $x 0.23 0.46] $y] \
                -pin_size {0.28 2.0} -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer met4 -location [list [on_track $x 0.46 0.92] $y] \
                -pin_size {0.3 2.0} -force_to_die_boundary
        }
        set x [expr {$x + $pitch}]
        incr index
    }
}

# The pitch steps by half a met2 track, so that a row can use all of its span. Each pin still goes to the
# nearest track of its layer.
proc row_pitch {count span} {
    set pitch [expr {floor($span / $count / 0.23) * 0.23}]
    expr {min(max($pitch, 0.46), 2.76)}
}

# The north row is centred on the die, over the north pocket. The south row stays under the south
# pocket's column of rows beside the group map. Pins that ran on under the group map sent 482 nets
# along the 31 um strip below it, which global routing could not fit.
set pocket_span 520.0
set core_llx [expr {[$core xMin] / double($dbu)}]
set bank_width 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        set bank_width [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    }
}
if {$bank_width == 0.0} {
    error "io_pins: no sky130_sram_2kbyte_1rw1r_32x512_8 in the design"
}
set channel 60.0
if {[info exists ::env(FOLD_BANK_CHANNEL)]} {
    set channel $::env(FOLD_BANK_CHANNEL)
}
set south_pocket_west [expr {$core_llx + 30.0 + 2 * $bank_width + $channel + 10.0}]

# South: decoder return first, then the destination stream
set south {}
foreach pattern {ret_valid ret_ready ret_hdr* ret_data* dst_data* dst_hdr* dst_ready dst_valid} {
    lappend south {*}[ports_matching $pattern]
}
# The pins are placed before the macros, so the group map's west edge comes from the same
# columns as in macro_placement.tcl: edge strip 30 um and channel 60 um, then down to a gcell line.
set core_urx [expr {[$core xMax] / double($dbu)}]
set map_width 0.0
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[$cell getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
            set map_width [expr {[$cell getHeight] / double($dbu)}]
        }
    }
}
if {$map_width == 0.0} {
    error "io_pins: no sky130_sram_1kbyte_1rw1r_32x256_8 in the libraries"
}
set group_map_west [expr {$core_urx - 30.0 - $channel - 2 * $bank_width - 60.0 - $map_width}]
set group_map_west [expr {floor($group_map_west / 6.9 + 1e-9) * 6.9}]
set south_span [expr {$group_map_west - 10.0 - $south_pocket_west}]
set south_pitch [row_pitch [llength $south] $south_span]
set south_left $south_pocket_west

# In the compact layout the south pocket has no macro, and its pins are centred under it. The north pocket
# holds the group map in its middle, and nothing can come down across a macro, so each half of the north
# pins goes over the gap beside the map on its side.
set layout [expr {[info exists ::env(FOLD_FLOORPLAN)] ? $::env(FOLD_FLOORPLAN) : "rows"}]
set pocket_west [expr {$south_pocket_west - 10.0}]
set pocket_east [expr {$core_urx - 30.0 - 2 * $bank_width - $channel}]
if {$layout eq "compact"} {
    set south_span [expr {$pocket_east - $pocket_west - 20.0}]
    set south_pitch [row_pitch [llength $south] [expr {min($south_span, $pocket_span)}]]
    set south_left [expr {($pocket_west + $pocket_east - $south_pitch * ([llength $south] - 1)) / 2.0}]
}
place_row $south $south_left $south_pitch south

# North: clk at the centre, heap and bitmap ports to the west, the rest to the east
set west_side {}
foreach pattern {cand_valid cand_ready cand_data* bmp_valid bmp_ready bmp_beat* bmp_block* bmp_data* \
        bmp_inv_valid bmp_inv_ready bmp_inv_data*} {
    lappend west_side {*}[ports_matching $pattern]
}
set east_side {}
foreach pattern {rst_n rdesc_valid rdesc_ready rdesc_data* map_valid map_ready map_data* \
        pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr \
        test_mode scan_en scan_in* scan_out*} {
    lappend east_side {*}[ports_matching $pattern]
}

# Any port not named above also goes north, at the east end.
set named [concat $south $west_side clk $east_side]
foreach name [ports_matching *] {
    if {![string match pt_* $name] && $name ni $named} {
        lappend east_side $name
    }
}

set north_count [expr {[llength $west_side] + 1 + [llength $east_side]}]
set north_pitch [row_pitch $north_count $pocket_span]
set centre [expr {$die_width / 2.0}]
place_pin -pin_name clk -layer met4 -location [list [on_track $centre 0.46 0.92] $die_height] \
    -pin_size {0.3 2.0} -force_to_die_boundary
if {$layout eq "compact"} {
    # The candidate pins go over the channel west of heap bank 0, and the read descriptor and test pins
    # over the channel east of heap bank 1, so that their nets come down outside the pocket's mouth.
    set west_channel {}
    set east_channel {}
    foreach name $west_side {
        if {[string match cand* [plain $name]]} {
            lappend west_channel $name
        }
    }
    foreach name $east_side {
        if {[regexp {^(rdesc|scan|test_mode)} [plain $name]]} {
            lappend east_channel $name
        }
    }
    set west_side [lmap name $west_side {expr {$name in $west_channel ? [continue] : $name}}]
    set east_side [lmap name $east_side {expr {$name in $east_channel ? [continue] : $name}}]
    set channel_west [expr {$core_llx + 30.0 + $bank_width + $channel / 2.0}]
    set channel_east [expr {$core_urx - 30.0 - $bank_width - $channel / 2.0}]
    set west_channel_pitch [row_pitch [llength $west_channel] 40.0]
    set east_channel_pitch [row_pitch [llength $east_channel] 40.0]
    place_row $west_channel [expr {$channel_west - $west_channel_pitch * ([llength $west_channel] - 1) / 2.0}] \
        $west_channel_pitch north
    place_row $east_channel [expr {$channel_east - $east_channel_pitch * ([llength $east_channel] - 1) / 2.0}] \
        $east_channel_pitch north

    set map_west [expr {($pocket_west + $pocket_east - $map_width) / 2.0}]
    set map_east [expr {$map_west + $map_width}]
    set west_pitch [row_pitch [llength $west_side] [expr {$map_west - $pocket_west}]]
    set east_pitch [row_pitch [llength $east_side] [expr {$pocket_east - $map_east}]]
    set west_left [expr {($pocket_west + $map_west - $west_pitch * ([llength $west_side] - 1)) / 2.0}]
    set east_left [expr {($map_east + $pocket_east - $east_pitch * ([llength $east_side] - 1)) / 2.0}]
    place_row $west_side $west_left $west_pitch north
    place_row $east_side $east_left $east_pitch north
} else {
    place_row [lreverse $west_side] [expr {$centre - $north_pitch * [llength $west_side]}] $north_pitch north
    place_row $east_side [expr {$centre + $north_pitch}] $north_pitch north
}
