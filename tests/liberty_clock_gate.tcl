# ============================================================================
# liberty_clock_gate.tcl
# flow/checks/liberty.tcl on one register behind a clock gate, in shift mode
# ============================================================================
# Reads the SS corner's Liberty as the project's timing scripts read it, holds
# the gate's SE at 1 as the shift SDC holds scan_en, and requires a clock
# edge at both registers and a timed path into the gated one. With
# LIBERTY_AS_SHIPPED=1 the gated register has no clock edge, and the run
# must fail.
source flow/checks/liberty.tcl

proc fail {message} {
    puts "FAIL liberty_clock_gate: $message"
    exit 1
}

suppress_msg 1212
set removed [read_cell_liberty $::env(LIBS_SS) $::env(LIBERTY_GATE_DIR) fail]
puts "clock gate conditions removed: $removed"
read_verilog tests/cases/gated_register.v
link_design gated_register
create_clock -name clk -period 1000 [get_ports clk]
set_case_analysis 1 [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports {enable d}]
set_output_delay 0 -clock clk [get_ports {q_gated q_free}]

set registers [llength [all_registers -clock_pins]]
if {$registers != 2} {
    fail "$registers registers in tests/cases/gated_register.v, expected 2"
}
set unclocked [unclocked_register_pins]
if {[llength $unclocked]} {
    fail "no clock edge at [join $unclocked {, }]"
}
set ends [find_timing_paths -to [get_pins u_gated/D] -path_delay max]
if {![llength $ends]} {
    fail "no timed path into u_gated/D"
}
puts [format "u_gated/D setup slack %.1f ps" [get_property [lindex $ends 0] slack]]
puts "PASS liberty_clock_gate: both registers clocked with SE held at 1"
