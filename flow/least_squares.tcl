# =============================================================================
# least_squares.tcl
# Per-layer least-squares fit of net totals
# =============================================================================

# rows: a list of {total {length per column}}. Returns a dict from column
# index to the fitted value per unit length, for every column with wire.
# Stops with an error where the fit is singular.
proc fit_per_length {rows column_count} {
    set totals [lrepeat $column_count 0.0]
    foreach entry $rows {
        set index 0
        foreach length [lindex $entry 1] {
            lset totals $index [expr {[lindex $totals $index] + $length}]
            incr index
        }
    }
    set columns {}
    for {set index 0} {$index < $column_count} {incr index} {
        if {[lindex $totals $index] > 0.0} {
            lappend columns $index
        }
    }
    set size [llength $columns]

    # Normal equations
    set matrix {}
    for {set row 0} {$row < $size} {incr row} {
        lappend matrix [lrepeat [expr {$size + 1}] 0.0]
    }
    foreach entry $rows {
        lassign $entry total lengths
        set x [lmap column $columns {lindex $lengths $column}]
        for {set row 0} {$row < $size} {incr row} {
            set xr [lindex $x $row]
            if {$xr == 0.0} {
                continue
            }
            for {set column 0} {$column < $size} {incr column} {
                lset matrix $row $column [expr {[lindex $matrix $row $column] + $xr * [lindex $x $column]}]
            }
            lset matrix $row $size [expr {[lindex $matrix $row $size] + $xr * $total}]
        }
    }

    # Elimination with partial pivoting
    for {set pivot 0} {$pivot < $size} {incr pivot} {
        set best $pivot
        for {set row [expr {$pivot + 1}]} {$row < $size} {incr row} {
            if {abs([lindex $matrix $row $pivot]) > abs([lindex $matrix $best $pivot])} {
                set best $row
            }
        }
        if {abs([lindex $matrix $best $pivot]) < 1e-12} {
            error "the fit is singular at column [lindex $columns $pivot]"
        }
        set held [lindex $matrix $pivot]
        lset matrix $pivot [lindex $matrix $best]
        lset matrix $best $held
        for {set row 0} {$row < $size} {incr row} {
            if {$row == $pivot} {
                continue
            }
            set factor [expr {[lindex $matrix $row $pivot] / [lindex $matrix $pivot $pivot]}]
            for {set column $pivot} {$column <= $size} {incr column} {
                lset matrix $row $column [expr {[lindex $matrix $row $column] - $factor * [lindex $matrix $pivot $column]}]
            }
        }
    }
    set fitted {}
    for {set row 0} {$row < $size} {incr row} {
        dict set fitted [lindex $columns $row] [expr {[lindex $matrix $row $size] / [lindex $matrix $row $row]}]
    }
    return $fitted
}
