# ==============================================================================
# eco_edits.tcl  Named edits on the routed top of record (top-run-27)
# ==============================================================================
#
# Sourced by the top's repair stage (flow/scripts/top_eco.tcl) in its setup
# session when ECO_EDIT_TCL names it and ECO_REPAIR_STEPS holds "edits", ahead
# of the round's repair. Each edit names the cells and nets of top-run-27's
# final database, read on sign-off's parasitics, and the miss that it mends.
# A cell, pin or net that the database lacks stops the stage (FLW-0150,
# flow/scripts/eco_edit_procs.tcl).

source [file join [file dirname [info script]] .. scripts eco_edit_procs.tcl]

# ------------------------------------------------------------------------------
# Slew (sign-off's electrical check at the slow corner)
# ------------------------------------------------------------------------------

# test_mode runs unbuffered from its port on the north edge to the four lanes
# and to the three reset synchronisers, 3.7 to 3.9 mm away at the west and
# south, where it carries 16 antenna diodes and reaches 2.96 to 3.00 ns
# against 2.51 ns (22 pins). The port's repair skips it, since it is held by
# case analysis in both modes. A buffer at the port drives the net, and one
# beside each pair of synchronisers takes their pins and diodes.
set ::eco_die [[ord::get_db_block] getDieArea]
set ::eco_port [[ord::get_db_block] findBTerm test_mode]
if {$::eco_port eq "NULL"} {
  utl::error FLW 150 "edit: no port test_mode"
}
set ::eco_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set ::eco_box [$::eco_port getBBox]
insert_buffer -net test_mode -buffer_cell sg13g2_buf_16 \
  -location [list [expr {([$::eco_box xMin] + [$::eco_box xMax]) / 2.0 / $::eco_dbu}] \
    [expr {min(([$::eco_box yMin] + [$::eco_box yMax]) / 2.0, [$::eco_die yMax] - 5 * $::eco_dbu) / $::eco_dbu}]] \
  -buffer_name eco_port_test_mode -net_name eco_port_test_mode_net
# insert_buffer appends a number to the names given, so the new buffer is
# found as the port net's one load
set ::eco_loads [[$::eco_port getNet] getITerms]
if {[llength $::eco_loads] != 1} {
  utl::error FLW 161 "edit: test_mode has [llength $::eco_loads] loads after its port buffer"
}
set ::eco_port_buffer [[lindex $::eco_loads 0] getInst]
utl::info FLW 156 "edit: sg13g2_buf_16 [$::eco_port_buffer getName] at the port test_mode"
# u_rst_sen and u_rst_core at the west, u_rst_cfg at the south
::eco_edit_split [$::eco_port_buffer getName]/X {100 1780 220 1900} sg13g2_buf_4 eco_test_mode_west
::eco_edit_split [$::eco_port_buffer getName]/X {2020 100 2120 200} sg13g2_buf_4 eco_test_mode_south

# ------------------------------------------------------------------------------
# Capacitance (sign-off's electrical check at the slow and typical corners)
# ------------------------------------------------------------------------------

# Three output port drivers of cmp_data stand 2.76 mm from their ports on the
# east edge (up to 735 fF against sg13g2_buf_2's 600 fF): sg13g2_buf_8
# allows 2.4 pF
::eco_edit_resize output1688 sg13g2_buf_8
::eco_edit_resize output1673 sg13g2_buf_8
::eco_edit_resize output1680 sg13g2_buf_8
# Two fanout buffers 1% and 5% over their limits
::eco_edit_resize fanout6954 sg13g2_buf_4
::eco_edit_resize fanout7195 sg13g2_buf_2
# A seam return register 6% over sg13g2_sdfrbpq_1's 300 fF
::eco_edit_resize {u_seam23/ret_data[196]$_DFF_PN0_} sg13g2_sdfrbpq_2
# A live distribution register at 601.7 fF against sg13g2_sdfrbpq_2's 600 fF:
# a buffer beside it takes the wire
::eco_edit_buffer {u_live_dist/live_data[25]$_DFFE_PN0P_/Q} sg13g2_buf_4

# ------------------------------------------------------------------------------
# Clock pin slew (sign-off's clocks check at the typical corner)
# ------------------------------------------------------------------------------

# u_out_merge/beat_count[7] hangs 940 um west of its leaf buffer
# clkbuf_3_7_1_gclk_out (151 ps against 150 ps at its clock pin), beside its
# sibling leaf clkbuf_3_3_1_gclk_out, which clocks beat_count[0] to [5]
# within 80 um of it
::eco_edit_reparent {u_out_merge/beat_count[7]$_DFFE_PN0P_/CLK} clkbuf_3_3_1_gclk_out/X
