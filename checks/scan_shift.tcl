# =============================================================================
# scan_shift.tcl
# Scan shift testbench from the chain file
# =============================================================================

source [file join [file dirname [file normalize [info script]]] netlist_ports.tcl]

proc fail {message} {
    puts stderr "scan shift: ERROR: $message"
    exit 1
}

if {[llength $argv] < 3} {
    fail "usage: scan_shift.tcl NETLIST CHAIN_FILE BENCH.sv \[CHAINS\]"
}
lassign $argv netlist chain_file bench_file expected_chains
if {$expected_chains eq ""} {
    set expected_chains 16
}
set top jota_cpc

# Shift mode holds these inputs; every other input is held low
set held {test_mode 1 scan_en 1 core_rst_n 1 fabric_rst_n 1}
set shift_half_period_ns 5.0

# -----------------------------------------------------------------------------
# Chain file
# -----------------------------------------------------------------------------
if {![file readable $chain_file]} {
    fail "chain file $chain_file is missing"
}
set channel [open $chain_file r]
set chains {}
set current ""
set line_number 0
while {[gets $channel line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)$} $line -> index clock length]} {
        if {[dict exists $chains $index]} {
            fail "chain $index is listed twice ($chain_file:$line_number)"
        }
        dict set chains $index [dict create clock $clock length $length flops {}]
        set current $index
        continue
    }
    if {$current eq "" || [llength $line] != 1} {
        fail "unreadable line $line_number of $chain_file: $line"
    }
    dict with chains $current {
        lappend flops $line
    }
}
close $channel

if {[dict size $chains] != $expected_chains} {
    fail "[dict size $chains] chains in $chain_file, expected $expected_chains"
}
set longest 0
set clocks {}
for {set index 0} {$index < $expected_chains} {incr index} {
    if {![dict exists $chains $index]} {
        fail "chain $index is missing from $chain_file"
    }
    set chain [dict get $chains $index]
    set count [llength [dict get $chain flops]]
    if {$count != [dict get $chain length] || $count == 0} {
        fail "chain $index is declared with [dict get $chain length] flops and lists $count"
    }
    set longest [expr {max($longest, $count)}]
    dict set clocks [dict get $chain clock] 1
}

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------
if {[catch {netlist_ports $netlist $top} ports]} {
    fail $ports
}
set port_names {}
foreach port $ports {
    dict set port_names [lindex $port 1] [lindex $port 0]
}
foreach clock [dict keys $clocks] {
    if {![dict exists $port_names $clock] || [dict get $port_names $clock] ne "input"} {
        fail "chain clock $clock is not an input of $top"
    }
}
foreach name {scan_in scan_out} {
    if {![dict exists $port_names $name]} {
        fail "$top has no port $name"
    }
}

# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------
proc escaped {name} {
    return "\\$name "
}

set out [open $bench_file w]
puts $out "// Written by checks/scan_shift.tcl from $chain_file"
puts $out "`timescale 1ns/1ps"
puts $out ""
puts $out "module scan_shift_tb;"
puts $out ""
puts $out "  localparam int LONGEST = $longest;"
puts $out "  localparam int CYCLES  = 2 * LONGEST + 8;"
puts $out ""
puts $out "  logic shift_clock = 1'b0;"
puts $out "  always #($shift_half_period_ns) shift_clock = ~shift_clock;"
puts $out ""

set connections {}
foreach port $ports {
    lassign $port direction name
    set declaration [port_declaration $port]
    if {$direction eq "output"} {
        puts $out "  wire  $declaration;"
    } elseif {[dict exists $clocks $name]} {
        puts $out "  wire  $declaration = shift_clock;"
    } elseif {$name eq "scan_in"} {
        puts $out "  logic $declaration = '0;"
    } elseif {[dict exists $held $name]} {
        puts $out "  wire  $declaration = '[dict get $held $name];"
    } else {
        puts $out "  wire  $declaration = '0;"
    }
    lappend connections "    .$name\($name\)"
}
puts $out ""
puts $out "  $top dut ("
puts $out [join $connections ",\n"]
puts $out "  );"
puts $out ""
puts $out "  int unsigned errors = 0;"
puts $out "  int unsigned cycle = 0;"

# Each chain gets the value held in every flop (the complement of QN), a
# model shift register built from the file and a mask of known model bits.
set checks {}
set summaries {}
dict for {index chain} [lsort -stride 2 -integer -index 0 $chains] {
    set flops [dict get $chain flops]
    set length [llength $flops]
    puts $out ""
    puts $out "  // chain $index, $length flops on [dict get $chain clock]"
    puts $out "  localparam int LENGTH_$index = $length;"
    puts $out "  wire  \[LENGTH_$index-1:0\] state_$index;"
    puts $out "  logic \[LENGTH_$index-1:0\] model_$index;"
    puts $out "  logic \[LENGTH_$index-1:0\] known_$index = '0;"
    puts $out "  int unsigned compared_$index = 0;"
    puts $out "  int unsigned wrong_$index = 0;"
    set names {}
    set position 0
    foreach flop $flops {
        puts $out "  assign state_$index\[$position\] = ~dut.[escaped $flop].QN;"
        lappend names "\"[string map {\" \\\"} $flop]\""
        incr position
    }
    puts $out "  string name_$index \[LENGTH_$index\] = '{[join $names {, }]};"
    puts $out ""
    puts $out "  always @(posedge shift_clock) begin"
    if {$length == 1} {
        puts $out "    model_$index <= scan_in\[$index\];"
        puts $out "    known_$index <= 1'b1;"
    } else {
        puts $out "    model_$index <= {~model_$index\[LENGTH_$index-2:0\], scan_in\[$index\]};"
        puts $out "    known_$index <= {known_$index\[LENGTH_$index-2:0\], 1'b1};"
    }
    puts $out "  end"
    puts $out ""
    puts $out "  task automatic check_$index;"
    puts $out "    logic \[LENGTH_$index-1:0\] wrong;"
    puts $out "    wrong = (state_$index ^ model_$index) & known_$index;"
    puts $out "    if (wrong !== '0) begin"
    puts $out "      for (int position = 0; position < LENGTH_$index; position++) begin"
    puts $out "        if (wrong\[position\] !== 1'b0) begin"
    puts $out "          if (wrong_$index < 5)"
    puts $out "            \$display(\"scan shift: chain $index cycle %0d position %0d (%s) holds %b, expected %b\","
    puts $out "                     cycle, position, name_$index\[position\], state_$index\[position\], model_$index\[position\]);"
    puts $out "          wrong_$index++;"
    puts $out "        end"
    puts $out "      end"
    puts $out "    end"
    puts $out "    if (known_$index\[LENGTH_$index-1\]) begin"
    puts $out "      compared_$index++;"
    puts $out "      if (scan_out\[$index\] !== ~model_$index\[LENGTH_$index-1\]) begin"
    puts $out "        if (wrong_$index < 5)"
    puts $out "          \$display(\"scan shift: chain $index cycle %0d scan_out is %b, expected %b\","
    puts $out "                   cycle, scan_out\[$index\], ~model_$index\[LENGTH_$index-1\]);"
    puts $out "        wrong_$index++;"
    puts $out "      end"
    puts $out "    end"
    puts $out "  endtask"
    lappend checks "    check_${index}();"
    lappend summaries "    \$display(\"scan shift: chain $index, %0d flops on [dict get $chain clock], %0d cycles at scan_out, %0d mismatches\", LENGTH_$index, compared_$index, wrong_$index);"
    lappend summaries "    if (wrong_$index != 0 || compared_$index < LONGEST) errors++;"
}

# The outputs are compared half a period after the rising edge, and the
# next input bit is driven at the same falling edge.
puts $out ""
puts $out "  always @(negedge shift_clock) begin"
puts $out [join $checks "\n"]
puts $out "    scan_in <= \$urandom;"
puts $out "    cycle++;"
puts $out "  end"
puts $out ""
puts $out "  initial begin"
puts $out "    repeat (CYCLES) @(negedge shift_clock);"
puts $out "    #1;"
puts $out [join $summaries "\n"]
puts $out "    if (errors != 0)"
puts $out "      \$error(\"SCAN SHIFT FAIL: %0d of $expected_chains chains\", errors);"
puts $out "    else"
puts $out "      \$display(\"SCAN SHIFT PASS: $expected_chains chains, longest %0d flops, %0d cycles\", LONGEST, CYCLES);"
puts $out "    \$finish;"
puts $out "  end"
puts $out ""
puts $out "endmodule"
close $out

puts "scan shift: [dict size $chains] chains, longest $longest flops, bench $bench_file"
