#!/usr/bin/env tclsh
# Die and core outline from the synthesized cell area and the macro sizes
#
# usage: tclsh outline.tcl CELL_AREA|SYNTH_STAT_FILE ?-scan_area UM2? ?-spare_area UM2?
#        ?-placed_area UM2? ?-layout rows|compact|grid? ?-utilization SHARE? ?-map_column UM? ?-map_mouth UM?
#        ?-channel UM? ?-o MAKE_INCLUDE?

proc usage {} {
    puts stderr "usage: tclsh outline.tcl CELL_AREA|SYNTH_STAT_FILE ?-scan_area UM2? ?-spare_area UM2? ?-placed_area UM2? ?-layout rows|compact|grid? ?-utilization SHARE? ?-map_column UM? ?-map_mouth UM? ?-channel UM? ?-o FILE?"
    exit 2
}

if {[llength $argv] < 1} {
    usage
}

# Cell area
# A number is taken as it stands, and so is a file that holds only a number. Any other file is
# read as the synthesis report, whose last "Chip area" line belongs to the top module.
set source [lindex $argv 0]
if {[string is double -strict $source]} {
    set cell_area $source
} elseif {[file readable $source]} {
    set handle [open $source]
    set text [read $handle]
    close $handle
    set cell_area ""
    if {[string is double -strict [string trim $text]]} {
        set cell_area [string trim $text]
    }
    foreach line [split $text \n] {
        if {[regexp {Chip area for (?:module|top module) .*: *([0-9.eE+]+)} $line -> value]} {
            set cell_area $value
        }
    }
    if {$cell_area eq ""} {
        puts stderr "outline: no chip area line in $source"
        exit 1
    }
} else {
    puts stderr "outline: $source is neither a number nor a readable file"
    exit 1
}

# The column of rows beside the group map is 270 um wide by default. At 60 um, the least that
# holds a column of logic, global routing of the first synthesis overflowed 10% of the die around
# the group map, and at 250 um under 1%. The routed layout at 250 um still overflowed 129 tracks along
# the group map's west face, with 887 nets through the pocket's mouth against a limit of 860. At 280 um
# the north row's met5 straps fall 6.9 um from the south row's and the grid builder drops the south
# row's ground straps, while at 270 um the two sets stay 13.8 um apart.
set scan_area 0.0
set spare_area 0.0
set map_column 270.0

# In the compact layout the group map stands in the north pocket, and the pocket's width beside it, halos
# included, carries the nets of the north pins and of the logic around the map past it. The trial with
# 230 um counted 819 such nets (run cmp-1). With the candidate and read descriptor pins over the north
# channels about 680 remain, which fill 80% of the met2 and met4 tracks across 265 um.
set map_mouth 265.0
set placed_area_given ""
set target_given ""
set layout rows
set channel_given ""
set output ""
foreach {option value} [lrange $argv 1 end] {
    switch -- $option {
        -scan_area { set scan_area $value }
        -placed_area { set placed_area_given $value }
        -layout { set layout $value }
        -utilization { set target_given $value }
        -spare_area { set spare_area $value }
        -map_column { set map_column $value }
        -map_mouth { set map_mouth $value }
        -channel { set channel_given $value }
        -o { set output $value }
        default { usage }
    }
}

# Macro sizes from the kit's LEF
proc macro_size {name} {
    set path [file join $::env(PDK_ROOT) sky130A libs.ref sky130_sram_macros lef $name.lef]
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
        puts stderr "outline: no SIZE in $path"
        exit 1
    }
    return [list $width $height]
}

# Both macros are turned R90, so the LEF height becomes the width on the die.
lassign [macro_size sky130_sram_2kbyte_1rw1r_32x512_8] bank_height bank_width
lassign [macro_size sky130_sram_1kbyte_1rw1r_32x256_8] map_height map_width

# Margins, in um
set halo 10.0
set edge_strip 30.0
set channel 60.0
set map_channel 60.0
if {$channel_given ne ""} {
    set channel $channel_given
}
set north_strip 20.0
set south_strip 45.0
set band_min 60.0
set pocket_min 480.0
set aspect 1.5
set target 0.45
if {$target_given ne ""} {
    set target $target_given
}
set die_margin_x 10.12
set die_margin_y 10.88
set site_width 0.46
set row_height 2.72

# Tap cells take this share of the placeable rows, as counted on a trial floorplan
# (19,814 tapvpwrvgnd_1 cells of 1.25 um2 on 1,490,576 um2).
set tap_share 0.017

# Smallest outline that holds the macros
if {$layout eq "rows"} {
    # The south pocket holds the group map, its channel to staging bank 2 and a column of rows.
    set south_pocket_min [expr {$halo + $map_column + $halo + $map_width + $map_channel}]
    set pocket [expr {max($pocket_min, $south_pocket_min)}]
    set width_macros [expr {2 * $edge_strip + 4 * $bank_width + 2 * $channel + $pocket}]
    set height_macros [expr {$south_strip + 2 * $bank_height + $band_min + $north_strip}]
} elseif {$layout eq "compact"} {
    # The group map stands in the north pocket with its mouth beside it. The south pocket holds no
    # macro and takes the same width.
    set pocket [expr {$map_width + $map_mouth}]
    set width_macros [expr {2 * $edge_strip + 4 * $bank_width + 2 * $channel + $pocket}]
    set height_macros [expr {$south_strip + 2 * $bank_height + $band_min + $north_strip}]
} elseif {$layout eq "grid"} {
    # Three rows of three unturned macros. Each row needs two gaps of rows between its macros, and the
    # row of the group map one mouth for the south pins, 330 um wide.
    set width_macros [expr {3 * ($bank_height + 2 * $halo) + 2 * $channel}]
    set width_macros [expr {max($width_macros, 2 * ($bank_height + 2 * $halo) + $map_height + 2 * $halo + 330.0)}]
    set height_macros [expr {3 * ($bank_width + 2 * $halo) + 2 * $band_min}]
} else {
    usage
}
set width_min [expr {max($width_macros, $aspect * $height_macros)}]

# Blocked area, independent of the outline
set macro_blocked [expr {8 * ($bank_width + 2 * $halo) * ($bank_height + 2 * $halo) \
    + ($map_width + 2 * $halo) * ($map_height + 2 * $halo)}]
set channel_blocked [expr {4 * ($channel - 2 * $halo) * $bank_height}]
if {$layout ne "compact"} {
    set channel_blocked [expr {$channel_blocked + ($map_channel - 2 * $halo) * $map_height}]
}

# Outline at the target utilization
# The placed area of a netlist that has been through the layout once, when given, replaces the sum.
set placed_area [expr {$cell_area + $scan_area + $spare_area}]
if {$placed_area_given ne ""} {
    set placed_area $placed_area_given
}
# A placed area already holds the taps.
if {$placed_area_given ne ""} {
    set tap_share 0.0
}
set placeable_target [expr {$placed_area / ($target - $tap_share)}]
set core_target [expr {$placeable_target + $macro_blocked + $channel_blocked}]
set width_target [expr {sqrt($aspect * $core_target)}]

if {$width_target >= $width_min} {
    set width $width_target
    set cause "cell area"
} else {
    set width $width_min
    set cause "macros: the smallest 1.5:1 outline that holds them exceeds the [expr {round($target * 100)}]% outline"
}

# Snap to the placement grid
set core_width [expr {ceil($width / $site_width) * $site_width}]
set core_height [expr {ceil($width / $aspect / $row_height) * $row_height}]
set core_area [expr {$core_width * $core_height}]
set placeable [expr {$core_area - $macro_blocked - $channel_blocked}]
set utilization [expr {$placed_area / $placeable + $tap_share}]

set die_width [expr {$core_width + 2 * $die_margin_x}]
set die_height [expr {$core_height + 2 * $die_margin_y}]
set die_line [format "DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
set core_line [format "CORE_AREA = %.2f %.2f %.2f %.2f" $die_margin_x $die_margin_y \
    [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]

puts $die_line
puts $core_line
puts [format "# cell area %.0f um2 (synthesis %.0f, scan %.0f, spares %.0f), taps %.1f%% of rows" \
    $placed_area $cell_area $scan_area $spare_area [expr {100 * $tap_share}]]
puts [format "# macros with halos %.0f um2, blocked channels %.0f um2, placeable %.0f um2" \
    $macro_blocked $channel_blocked $placeable]
puts [format "# smallest macro outline %.1f x %.1f um, %.0f%% outline %.1f x %.1f um" \
    $width_min [expr {$width_min / $aspect}] [expr {$target * 100}] $width_target [expr {$width_target / $aspect}]]
puts [format "# expected utilization %.1f%%, set by %s" [expr {100 * $utilization}] $cause]

if {$output ne ""} {
    set handle [open $output w]
    puts $handle "# Generated by flow/scripts/outline.tcl"
    puts $handle "export $die_line"
    puts $handle "export $core_line"
    close $handle
}
