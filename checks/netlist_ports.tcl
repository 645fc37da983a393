# =============================================================================
# netlist_ports.tcl
# Top-level port list of a gate netlist
# =============================================================================

# Returns a list of {direction name msb lsb} for each port of module top,
# with msb and lsb empty for a scalar. Declarations end at the first wire
# or instance, so a large netlist is read only as far as its header.
proc netlist_ports {path top} {
    if {![file readable $path]} {
        error "netlist $path is missing"
    }
    set channel [open $path r]
    set inside 0
    set ports {}
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            if {[regexp "^\\s*module\\s+$top\\M" $line]} {
                set inside 1
            }
            continue
        }
        if {[regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $line \
                -> direction msb lsb name]} {
            lappend ports [list $direction $name $msb $lsb]
            continue
        }
        if {[regexp {^\s*(wire|endmodule|[A-Za-z_][A-Za-z0-9_]*\s+\\?[^\s(]+\s*\()} $line] && [llength $ports] > 0} {
            break
        }
    }
    close $channel
    if {!$inside} {
        error "no module $top in $path"
    }
    if {[llength $ports] == 0} {
        error "module $top in $path declares no ports"
    }
    return $ports
}

proc port_width {port} {
    lassign $port direction name msb lsb
    if {$msb eq ""} {
        return 1
    }
    return [expr {abs($msb - $lsb) + 1}]
}

proc port_declaration {port} {
    lassign $port direction name msb lsb
    if {$msb eq ""} {
        return $name
    }
    return "\[$msb:$lsb\] $name"
}
