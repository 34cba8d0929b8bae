# Power grid

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
set strap_width 1.6
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -pitch 5.44 -offset 0 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch 27.14 -offset 13.57

# Met5 straps by macro row
# After the quarter turn the met4 ring of each SRAM lies in east-west bars along its north and
# south edges, parallel to met5, so a strap feeds a macro only where it lies on a bar. Each
# macro row gets its own set of straps, a VSS and a VDD strap 3.4 um apart repeating every
# 110.4 um, placed so that one pair lands on the bars at the foot of every macro in the row.
# With two rows that is four straps per 110.4 um, which leaves 164 of the 201 met5
# tracks over a macro row for the pass-through.
set met5_pitch 110.4
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]

proc ring_bar {master pin_name} {
    set centers {}
    foreach mpin [[$master findMTerm $pin_name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "met4"} {
                lappend centers [expr {([$box xMin] + [$box xMax]) / 2.0}]
            }
        }
    }
    lindex [lsort -real $centers] 0
}

set row_feet {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[$inst getOrient] ni {R90 MXR90}} {
        error "pdn: [$inst getName] is [$inst getOrient], the met5 straps expect R90 or MXR90"
    }
    set foot [expr {[[$inst getBBox] yMin] / double($dbu)}]
    set ground [expr {$foot + [ring_bar $master vssd1] / $dbu}]
    set power [expr {$foot + [ring_bar $master vccd1] / $dbu}]
    set offset [format %.3f [expr {fmod($ground - $core_bottom, $met5_pitch)}]]
    set spacing [format %.3f [expr {$power - $ground - $strap_width}]]
    dict set row_feet "$offset $spacing" {}
}

# Macros whose feet lie a whole pitch apart share one set of straps.
foreach straps [dict keys $row_feet] {
    lassign $straps offset spacing
    add_pdn_stripe -grid core -layer met5 -width $strap_width -spacing $spacing -pitch $met5_pitch \
        -offset $offset -starts_with GROUND
}
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Macro grids
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![info exists macro_grid([$master getName])]} {
        set macro_grid([$master getName]) macro_[$master getName]
        define_pdn_grid -name $macro_grid([$master getName]) -voltage_domains CORE -macro \
            -cells [$master getName] -orient {R90 MXR90} -halo {2 2 2 2} -grid_over_boundary
        add_pdn_connect -grid $macro_grid([$master getName]) -layers {met4 met5}
    }
}
