# ==============================================================================
# synth.tcl  Synthesis with a netlist that OpenSTA reads
# ==============================================================================

source $::env(SCRIPTS_DIR)/synth.tcl

# OpenSTA's Verilog reader rejects signed declarations, which the kept
# hierarchy leaves on module ports. Drop the keyword from the netlist.
set netlist $::env(RESULTS_DIR)/1_2_yosys.v
set file [open $netlist]
set text [read $file]
close $file

regsub -all -line {^(\s*(?:input|output|inout|wire|reg))\s+signed\M} $text {\1} text

set file [open $netlist w]
puts -nonewline $file $text
close $file
