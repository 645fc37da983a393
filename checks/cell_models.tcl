# =============================================================================
# cell_models.tcl
# Kit cell models for every Vt flavour
# =============================================================================

proc fail {message} {
    puts stderr "cell models: ERROR: $message"
    exit 1
}

if {[llength $argv] != 2} {
    fail "usage: cell_models.tcl KIT_TCL OUTPUT.v"
}
lassign $argv kit_file output_file
if {![file readable $kit_file]} {
    fail "kit set-up $kit_file is missing"
}
source $kit_file

# The kit ships behavioural models for RVT only. The LVT and SLVT cells
# have the same functions, so run-time copies are made under their names.
set model_dir $kit(platform)/verilog/stdcell
set sources [lsort [glob -nocomplain $model_dir/asap7sc7p5t_*_RVT_*.v]]
lappend sources $model_dir/empty.v
foreach path $sources {
    if {![file readable $path]} {
        fail "cell model $path is missing"
    }
}
if {[llength $sources] < 6} {
    fail "only [llength $sources] model files in $model_dir"
}

proc strip_primitives {text} {
    return [regsub -all {(?n)^primitive .*?^endprimitive[^\n]*\n} $text ""]
}

# Flop and latch outputs get 10 ps (the models' time unit is 1 ns). With no
# delay at all, a flop whose clock passes more buffers or gates than its
# data can take the new value of its neighbour in the same edge.
proc delay_storage_outputs {text} {
    return [regsub -all {buf \((QN?), (int_fwire_IQN?)\);} $text {buf #(0.01) (\1, \2);}]
}

set out [open $output_file w]
puts $out "// Written by checks/cell_models.tcl from $model_dir"
set modules 0
foreach suffix {R L SL} {
    foreach path $sources {
        set channel [open $path r]
        set text [read $channel]
        close $channel
        set text [delay_storage_outputs $text]
        if {$suffix ne "R"} {
            set text [strip_primitives $text]
            set text [regsub -all {_ASAP7_75t_R\M} $text "_ASAP7_75t_$suffix"]
        }
        incr modules [regexp -all -line {^\s*module\s} $text]
        puts $out $text
    }
}
close $out
puts "cell models: $modules modules in $output_file"
