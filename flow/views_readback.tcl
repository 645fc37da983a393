# =============================================================================
# views_readback.tcl
# Hand-off views read back as the parent reads them
# =============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

set_thread_count 4

set step      [env_or VIEW_STEP ""]
set views_dir [file normalize [env_or VIEWS_DIR $pnr_dir/views]]
set work_dir  $views_dir/work
file mkdir $work_dir
set started   [clock milliseconds]

# Largest difference allowed between the block's own slack and the slack
# that the timing model gives in the wrapper (ps). With the clock path credit
# off and the derates applied at the parent, the model's arcs are the block's
# own path delays, read from its tables at the slews and loads they were
# made for, so only interpolation and rounding should separate the two.
set slack_bound 5.0

# Slack of the paths through the ports, worst of each group and port by port
proc io_slacks {file} {
    set inputs [lmap port [all_inputs] {
        if {[get_name $port] in $::clock_ports} continue
        set port
    }]
    set outputs [all_outputs]
    set channel [open $file w]
    foreach {name direction delay} {
        input_setup  -from max
        input_hold   -from min
        output_setup -to   max
        output_hold  -to   min
    } {
        set ports [expr {$direction eq "-from" ? $inputs : $outputs}]
        set worst ""
        foreach end [find_timing_paths $direction $ports -path_delay $delay \
                         -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst eq ""} {
            fail "no $name path found"
        }
        puts $channel [format "%s %.3f" $name $worst]
    }
    foreach port [concat $inputs $outputs] {
        puts $channel [list port [get_name $port] [get_property $port slack_max] [get_property $port slack_min]]
    }
    close $channel
}

proc read_figures {file} {
    if {![file exists $file]} {
        fail "$file is missing; run the step that writes it first"
    }
    set figures {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[lindex $line 0] eq "port"} {
            dict set figures port [lindex $line 1] [lrange $line 2 3]
        } elseif {[llength $line] == 2} {
            dict set figures {*}$line
        }
    }
    close $channel
    return $figures
}

switch -glob -- $step {
    lef {
        # ---------------------------------------------------------------------
        # Abstract: pin edges and layers
        # ---------------------------------------------------------------------
        read_lef $tech_lef
        read_lef $views_dir/$design_name.lef
        set master [[ord::get_db] findMaster $design_name]
        if {$master eq "NULL" || $master eq ""} {
            fail "$design_name.lef holds no macro $design_name"
        }
        set units  [[[ord::get_db] getTech] getDbUnitsPerMicron]
        set width  [expr {double([$master getWidth]) / $units}]
        set height [expr {double([$master getHeight]) / $units}]
        puts [format "views readback: LEF size %.3f x %.3f um" $width $height]

        # A shape belongs to an edge that it touches or lies within this of (um)
        set edge_distance 0.5
        set signal_layers_allowed [concat $pin_layers_hor $pin_layers_ver]
        set sides {left west right east bottom south top north}

        set counts {}
        set misses {}
        set supplies {}
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            set shapes {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend shapes [list [[$box getTechLayer] getName] \
                        [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
                        [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
                }
            }
            if {[$mterm getSigType] in {POWER GROUND}} {
                dict set supplies $name [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
                continue
            }

            if {$name in $clock_ports} {
                set interface clock
            } elseif {[string match *_rst_n $name]} {
                set interface reset
            } else {
                regexp {^[^_]+} $name interface
            }
            set expected ""
            foreach {side patterns} $pin_edges {
                foreach pattern $patterns {
                    if {[string match $pattern $name]} {
                        set expected [dict get $sides $side]
                    }
                }
            }
            if {$expected eq ""} {
                lappend misses "$name has no stated edge"
                continue
            }
            if {![llength $shapes]} {
                lappend misses "$name has no shape"
                continue
            }

            foreach shape $shapes {
                lassign $shape layer x0 y0 x1 y1
                set edges {}
                if {$x0 <= $edge_distance}           { lappend edges west }
                if {$x1 >= $width - $edge_distance}  { lappend edges east }
                if {$y0 <= $edge_distance}           { lappend edges south }
                if {$y1 >= $height - $edge_distance} { lappend edges north }
                switch -- [llength $edges] {
                    0       { set edge inside }
                    1       { set edge [lindex $edges 0] }
                    default { set edge corner }
                }
                dict incr counts "$interface $edge $layer"
                if {$edge ne $expected} {
                    lappend misses [format "%s on %s at (%.3f, %.3f), not %s" $name $edge $x0 $y0 $expected]
                }
                if {$layer ni $signal_layers_allowed} {
                    lappend misses "$name on $layer, not on [join $signal_layers_allowed {, }]"
                }
            }
        }

        puts "views readback: pin shapes by interface, edge and layer"
        foreach key [lsort [dict keys $counts]] {
            puts [format "views readback:   %-6s %-6s %-3s %5d" {*}$key [dict get $counts $key]]
        }

        # ---------------------------------------------------------------------
        # Abstract: obstructions and supply pins
        # ---------------------------------------------------------------------
        # The parent may route over the block on no signal layer, so every
        # layer from M1 to M7 must be blocked over the whole outline.
        set covered {}
        set obstructed {}
        foreach box [$master getObstructions] {
            set layer [[$box getTechLayer] getName]
            lappend obstructed $layer
            if {[$box xMin] <= 0 && [$box yMin] <= 0 \
                    && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
                lappend covered $layer
            }
        }
        puts "views readback: obstructions on [join [lsort -unique -dictionary $obstructed] { }]"
        foreach layer {M1 M2 M3 M4 M5 M6 M7} {
            if {$layer ni $covered} {
                lappend misses "no obstruction covers the block on $layer"
            }
        }

        foreach supply {VDD VSS} {
            if {![dict exists $supplies $supply]} {
                lappend misses "no $supply pin"
                continue
            }
            set layers [dict get $supplies $supply]
            puts "views readback: $supply pin shapes on [join $layers { }]"
            if {![llength [lsearch -all -inline -regexp $layers {^M[89]$}]]} {
                lappend misses "$supply has no shape on M8 or M9"
            }
        }
        set supply_layers [lsort -unique [concat {*}[dict values $supplies]]]
        if {$supply_layers eq "M9"} {
            puts "views readback: the supply pins have shapes on M9 only"
        }

        set result $work_dir/readback_lef.txt
        file delete $result
        if {[llength $misses]} {
            foreach miss [lrange $misses 0 19] {
                puts "views readback: miss: $miss"
            }
            fail "the abstract has [llength $misses] misses"
        }
        set channel [open $result w]
        puts $channel passed
        close $channel
        puts "views readback: LEF passed"
    }

    block-* {
        # ---------------------------------------------------------------------
        # Routed block at one corner
        # ---------------------------------------------------------------------
        set corner [string range $step 6 end]
        if {$corner ni $corners} {
            fail "no corner '$corner'"
        }
        define_corners $corner
        foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
            read_liberty -corner $corner $lib
        }
        read_db $pnr_dir/11_finish.odb
        set_parasitic_values

        # The constraints that the timing model was written from
        set model_sdc $work_dir/func_model_$corner.sdc
        if {![file exists $model_sdc]} {
            fail "$model_sdc is missing; write the $corner timing model first"
        }
        set ::clock_tree_built 1
        read_sdc $model_sdc
        read_spef -corner $corner $pnr_dir/final.spef

        puts [format "views readback: %s block setup WNS %.1f ps, hold WNS %.1f ps" $corner \
            [worst_slack -max] [worst_slack -min]]
        io_slacks $work_dir/readback_block_${corner}_signoff.txt

        # An output budget counts from a register inside the block, so the
        # block gets back the pessimism of the clock path that the launching
        # register shares with it (about 11 ps on the worst output paths at
        # ss). The model has no such path, so the block is compared with that
        # credit turned off.
        set ::sta_crpr_enabled 0
        io_slacks $work_dir/readback_block_$corner.txt

        # The port budgets count from a register's clock pin inside the
        # block. The model only sees the clock port, so each budget is made a
        # number: an input waits for the late arrival at that pin in setup
        # and the early one in hold, an output the other way round.
        set block_sdc $work_dir/readback_block_$corner.sdc
        write_sdc -digits 6 $block_sdc
        set channel [open $block_sdc]
        set lines [split [read $channel] \n]
        close $channel
        set resolved {}
        set reference_pins {}
        foreach line $lines {
            # The model's delay arcs carry no derate, so the parent applies
            # its own. Derates on the block's macros name cells that the
            # parent does not have.
            if {[regexp {^\s*current_design\s} $line] || [regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
                continue
            }
            if {![regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
                    $line all command direction delay options pin rest]} {
                lappend resolved $line
                continue
            }
            set late  [get_property [get_pins $pin] arrival_max_rise]
            set early [get_property [get_pins $pin] arrival_min_rise]
            dict set reference_pins $pin [list $early $late]
            set sides [regexp -all -inline -- {-max|-min} $options]
            if {![llength $sides]} {
                set sides {-max -min}
            } else {
                regsub -all -- {-max |-min } $options "" options
            }
            foreach side $sides {
                switch -- $direction$side {
                    input-max  { set value [expr {$delay + $late}] }
                    input-min  { set value [expr {$delay + $early}] }
                    output-max { set value [expr {$delay - $early}] }
                    output-min { set value [expr {$delay - $late}] }
                }
                lappend resolved "$command [format %.4f $value] $options $side $rest"
            }
        }
        dict for {pin arrivals} $reference_pins {
            puts [format "views readback: %s reference %s at %.1f to %.1f ps" $corner $pin {*}$arrivals]
        }
        set channel [open $work_dir/readback_wrapper_$corner.sdc w]
        puts $channel [join $resolved \n]
        close $channel
    }

    model-* {
        # ---------------------------------------------------------------------
        # Timing model in a wrapper at one corner
        # ---------------------------------------------------------------------
        set corner [string range $step 6 end]
        if {$corner ni $corners} {
            fail "no corner '$corner'"
        }
        set wrapper_sdc $work_dir/readback_wrapper_$corner.sdc
        if {![file exists $wrapper_sdc]} {
            fail "$wrapper_sdc is missing; run the block-$corner step first"
        }
        define_corners $corner
        set library ${design_name}_$corner
        read_liberty -corner $corner $views_dir/$library.lib

        # Every port of the model joined to a top port of the same name
        set buses {}
        foreach pin [get_lib_pins $library/$design_name/*] {
            set name [get_name $pin]
            set direction [get_property $pin direction]
            if {[regexp {^(.+)\[(\d+)\]$} $name all base bit]} {
                if {[dict exists $buses $base]} {
                    lassign [dict get $buses $base] direction low high
                    dict set buses $base [list $direction [expr {min($low, $bit)}] [expr {max($high, $bit)}]]
                } else {
                    dict set buses $base [list $direction $bit $bit]
                }
            } else {
                dict set buses $name [list $direction]
            }
        }
        set wrapper ${design_name}_wrapper
        set declarations {}
        set connections {}
        dict for {name shape} $buses {
            lassign $shape direction low high
            set range [expr {$low eq "" ? "" : "\[$high:$low\] "}]
            lappend declarations "  $direction $range$name;"
            lappend connections "    .$name\($name\)"
        }
        set netlist_file $work_dir/$wrapper.v
        set channel [open $netlist_file w]
        puts $channel "module $wrapper ([join [dict keys $buses] {, }]);"
        puts $channel [join $declarations \n]
        puts $channel "  $design_name block (\n[join $connections ,\n]\n  );"
        puts $channel "endmodule"
        close $channel

        read_verilog $netlist_file
        link_design $wrapper
        read_sdc $wrapper_sdc
        puts [format "views readback: %s model setup WNS %.1f ps, hold WNS %.1f ps" $corner \
            [worst_slack -max] [worst_slack -min]]
        io_slacks $work_dir/readback_model_$corner.txt
    }

    compare {
        # ---------------------------------------------------------------------
        # Block against model
        # ---------------------------------------------------------------------
        # The reset inputs are bounded by a maximum delay that ignores clock
        # latency. The model folds the clock tree into its setup arcs, so
        # their slack reads larger there by about the tree's insertion delay.
        # They are reported but held to no bound.
        set latency_free_ports {core_rst_n fabric_rst_n}

        # The block's slack with the clock path credit, as sign-off reads it,
        # is printed beside the compared figures.
        set misses 0
        puts [format "views readback: %-6s %-13s %9s %9s %7s %9s" corner figure block model diff "block+crpr"]
        foreach corner $corners {
            set block   [read_figures $work_dir/readback_block_$corner.txt]
            set model   [read_figures $work_dir/readback_model_$corner.txt]
            set signoff [read_figures $work_dir/readback_block_${corner}_signoff.txt]
            foreach figure {input_setup input_hold output_setup output_hold} {
                set difference [expr {[dict get $model $figure] - [dict get $block $figure]}]
                set mark ""
                if {abs($difference) > $slack_bound} {
                    incr misses
                    set mark " over"
                }
                puts [format "views readback: %-6s %-13s %9.1f %9.1f %7.1f %9.1f%s" $corner $figure \
                    [dict get $block $figure] [dict get $model $figure] $difference \
                    [dict get $signoff $figure] $mark]
            }

            # Port by port, so that an arc away from the worst path counts too
            set worst_port ""
            set worst_difference 0.0
            set port_misses 0
            dict for {port slacks} [dict get $block port] {
                if {![dict exists $model port $port]} {
                    fail "$port is timed in the block but not in the model at $corner"
                }
                foreach block_slack $slacks model_slack [dict get $model port $port] check {setup hold} {
                    set block_timed [expr {[string is double -strict $block_slack] && abs($block_slack) < 1e6}]
                    set model_timed [expr {[string is double -strict $model_slack] && abs($model_slack) < 1e6}]
                    if {$block_timed != $model_timed} {
                        puts "views readback: $corner $port $check slack is $block_slack in the block, $model_slack in the model"
                        incr port_misses
                    }
                    if {!$block_timed || !$model_timed} {
                        continue
                    }
                    set difference [expr {$model_slack - $block_slack}]
                    if {$check eq "setup" && $port in $latency_free_ports} {
                        puts [format "views readback: %-6s %s setup %.1f in the block, %.1f in the model (%+.1f), not bounded" \
                            $corner $port $block_slack $model_slack $difference]
                        continue
                    }
                    if {abs($difference) > abs($worst_difference)} {
                        set worst_difference $difference
                        set worst_port "$port $check"
                    }
                    if {abs($difference) > $slack_bound} {
                        incr port_misses
                    }
                }
            }
            puts [format "views readback: %-6s ports: %d over %.0f ps, largest difference %.1f ps (%s)" \
                $corner $port_misses $slack_bound $worst_difference $worst_port]
            incr misses $port_misses
        }
        if {$misses} {
            fail "the timing models differ from the block by more than $slack_bound ps ($misses figures)"
        }
        if {![file exists $work_dir/readback_lef.txt]} {
            fail "the abstract was not read back, or failed; run the lef step first"
        }
        puts "views readback: passed"
        exit 0
    }

    default {
        fail "VIEW_STEP must be lef, block-CORNER, model-CORNER or compare, not '$step'"
    }
}

puts [format "views readback: %s took %.1f s" $step [expr {([clock milliseconds] - $started) / 1000.0}]]
