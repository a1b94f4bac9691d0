set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# fixed cells that a placed cell may not overlap: taps, row ends and whatever has been placed by script
set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# puts a cell on the row nearest to x y, stepping east by sites past fixed cells, and fixes it there
proc place_fixed {inst x y {facing east}} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set ymin [expr {round($y * $::dbu / double($::row_height)) * $::row_height}]
    set row ""
    foreach candidate [$::block getRows] {
        set box [$candidate getBBox]
        if {[$box yMin] == $ymin && [$box xMin] <= round($x * $::dbu) && [$box xMax] >= round($x * $::dbu) + $width} {
            set row $candidate
            break
        }
    }
    if {$row eq ""} {
        error "no row at [format %.3f $x] [format %.3f $y] for [$inst getName]"
    }
    set origin [[$row getBBox] xMin]
    set xmin [expr {$origin + round(($x * $::dbu - $origin) / double($::site_width)) * $::site_width}]
    for {set step 0} {$step < 400} {incr step} {
        set clear 1
        foreach box $::fixed_boxes {
            lassign $box bx0 by0 bx1 by1
            if {$xmin < $bx1 && $xmin + $width > $bx0 && $ymin < $by1 && $ymin + $height > $by0} {
                set clear 0
                break
            }
        }
        if {$clear} {
            break
        }
        set xmin [expr {$xmin + $::site_width}]
    }
    set orient [$row getOrient]
    if {$facing eq "west"} {
        set orient [dict get {R0 MY MX R180} $orient]
    }
    $inst setOrient $orient
    $inst setLocation $xmin $ymin
    $inst setPlacementStatus FIRM
    lappend ::fixed_boxes [list $xmin $ymin [expr {$xmin + $width}] [expr {$ymin + $height}]]
}
