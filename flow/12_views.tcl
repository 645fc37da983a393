# =============================================================================
# 12_views.tcl
# Hand-off views of the routed block
# =============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

# Every view session runs on four threads, fewer than the layout stages
set_thread_count 4

set view      [env_or VIEW ""]
set views_dir [file normalize [env_or VIEWS_DIR $pnr_dir/views]]
set work_dir  $views_dir/work
file mkdir $work_dir

set stage_db  $pnr_dir/11_finish.odb
set spef_file $pnr_dir/final.spef

switch -- $view {
    abstract {
        # ---------------------------------------------------------------------
        # Abstract LEF
        # ---------------------------------------------------------------------
        # Signals use M1 to M7 and the grid M8 and M9, so no layer is free for
        # the parent to cross the block, and every layer is blocked whole.
        read_db $stage_db
        write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
        puts "views: $design_name.lef written"
    }

    func -
    shift {
        # ---------------------------------------------------------------------
        # Mode constraints
        # ---------------------------------------------------------------------
        # The constraints are written out with the reference pin of every port
        # budget resolved, so the parent reads them without the sign-off helper
        # that the committed constraints source.
        # Both corners and their parasitics are loaded first, so that pin is
        # the register nearest the mean clock arrival at both.
        read_libraries
        read_db $stage_db
        set_parasitic_values
        foreach corner $corners {
            read_spef -corner $corner $spef_file
        }
        set ::clock_tree_built 1
        read_sdc $project_dir/constraints/$view.sdc

        write_sdc $views_dir/${design_name}_$view.sdc
        puts "views: ${design_name}_$view.sdc written"
    }

    ss -
    ff {
        # ---------------------------------------------------------------------
        # Timing model
        # ---------------------------------------------------------------------
        # One corner a session, because a second corner loaded beside it
        # gives the fast model the slow clock-to-output times.
        set corner $view
        define_corners $corner
        foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
            read_liberty -corner $corner $lib
        }
        read_db $stage_db
        set_parasitic_values

        # Without set_driving_cell, because OpenROAD's model counts the clock port's driver into every arc
        set model_sdc $work_dir/func_model_$corner.sdc
        set channel [open $project_dir/constraints/func.sdc]
        set lines [split [read $channel] \n]
        close $channel
        set channel [open $model_sdc w]
        puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
        close $channel

        set ::clock_tree_built 1
        read_sdc $model_sdc
        read_spef -corner $corner $spef_file
        puts [format "views: %s setup WNS %.1f ps, hold WNS %.1f ps, inputs without drivers" $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]

        write_timing_model -scene $corner -library_name ${design_name}_$corner \
            $views_dir/${design_name}_$corner.lib
        puts "views: ${design_name}_$corner.lib written"
    }

    check {
        # ---------------------------------------------------------------------
        # Read-back
        # ---------------------------------------------------------------------
        # Ports of the netlist, one bit each, from its declarations
        set ports {}
        set channel [open $views_dir/$design_name.v]
        while {[gets $channel line] >= 0} {
            if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line all direction msb lsb name]} {
                if {[llength $ports]} break
                continue
            }
            if {$msb eq ""} {
                lappend ports "$name $direction"
                continue
            }
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                lappend ports "$name\[$bit\] $direction"
            }
        }
        close $channel
        set ports [lsort $ports]

        read_lef $tech_lef
        read_lef $views_dir/$design_name.lef
        set master [[ord::get_db] findMaster $design_name]
        set lef_pins [lsort [lmap mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            string cat [$mterm getName] " " [string tolower [$mterm getIoType]]
        }]]
        set obstructions [llength [$master getObstructions]]
        puts "views: LEF $design_name.lef has [llength $lef_pins] signal pins and $obstructions obstructions,\
            the netlist [llength $ports] ports"
        if {![llength $ports] || $lef_pins ne $ports || $obstructions == 0} {
            fail "the LEF does not match the netlist ports, or has no obstructions"
        }

        define_corners {*}$corners
        set arc_counts {}
        foreach corner $corners {
            set library ${design_name}_$corner
            read_liberty -corner $corner $views_dir/$library.lib
            set lib_pins [lsort [lmap pin [get_lib_pins $library/$design_name/*] {
                string cat [get_name $pin] " " [get_property $pin direction]
            }]]
            set arcs 0
            foreach arc_set [[get_lib_cells $library/$design_name] timing_arc_sets] {
                incr arcs [llength [$arc_set timing_arcs]]
            }
            lappend arc_counts $arcs
            puts "views: Liberty $library.lib has [llength $lib_pins] pins and $arcs timing arcs"
            if {$lib_pins ne $ports || $arcs == 0} {
                fail "$library.lib does not match the netlist ports, or has no timing arcs"
            }
        }
        if {[llength [lsort -unique $arc_counts]] != 1} {
            fail "the timing models of the corners differ in arc count ([join $arc_counts {, }])"
        }
        puts "views: check passed"
    }

    default {
        fail "VIEW must be abstract, func, shift, ss, ff or check, not '$view'"
    }
}
