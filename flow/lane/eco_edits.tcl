# ==============================================================================
# eco_edits.tcl  Named edits on the routed lane of record (lane-run-18)
# ==============================================================================
#
# Sourced by the lane's repair stage (flow/scripts/lane_eco.tcl) when
# ECO_EDIT_TCL names it and ECO_REPAIR_STEPS holds "edits". Each edit names
# the cells and nets of lane-run-18's final database, read on sign-off's
# parasitics at the slow corner, and the miss that it mends. An edit whose
# cell, pin or net is missing stops the stage (FLW-0150), so the file cannot
# be applied to another database by mistake (flow/scripts/eco_edit_procs.tcl).
#
# The order matters: buffers are inserted before any cell is resized, since
# a resize in a round whose repair had inserted no buffer stopped OpenROAD in
# the global router's callback (runs lane-run-19 and lane-run-20).

source [file join [file dirname [info script]] .. scripts eco_edit_procs.tcl]

# ------------------------------------------------------------------------------
# Slew and capacitance (sign-off's electrical check at the slow corner)
# ------------------------------------------------------------------------------

# Four weak gates each drive a pair or four of loads 270 to 340 um away, and
# the slew at the loads reaches 2.55 to 3.36 ns against 2.51 ns: a buffer
# beside each driver takes the long wire.
::eco_edit_buffer u_correlator/_4408_/Y sg13g2_buf_4
::eco_edit_buffer u_ref_store/_09323_/Y sg13g2_buf_4
::eco_edit_buffer u_correlator/_4320_/Y sg13g2_buf_4
::eco_edit_buffer u_ref_store/_08811_/Y sg13g2_buf_4

# Bank 1's read data bit 49 drives one capture register 440 um away, 65.7 fF
# against the macro's 64 fF; the path has 1.07 ns to spare.
::eco_edit_buffer {u_ref_store/u_ref_bank1/u_macro/A_DOUT[49]} sg13g2_buf_2

# ------------------------------------------------------------------------------
# Setup (sign-off's slack check at the slow corner)
# ------------------------------------------------------------------------------

# The write line's select reaches write_line[4] through a sg13g2_nand3_1 that
# drives 77 fF (1.07 ns): a buffer beside it takes the wire (+0.02 ns before)
::eco_edit_buffer u_ref_store/_11439_/Y sg13g2_buf_4

# The write queue's read pointer reaches the read multiplexer through chains
# of sg13g2_buf_1 fanout buffers; one of them drives 153 fF (0.77 ns).
# Stronger buffers took write_data[45] from -0.248 to +0.02 ns and more on a
# trial on sign-off's parasitics.
::eco_edit_resize fanout19854 sg13g2_buf_4
::eco_edit_resize u_ref_store/u_write_queue/fanout8866 sg13g2_buf_2
::eco_edit_resize u_ref_store/u_write_queue/fanout9813 sg13g2_buf_2
::eco_edit_resize u_ref_store/u_write_queue/rebuffer17274 sg13g2_buf_2
::eco_edit_resize u_ref_store/u_write_queue/fanout8861 sg13g2_buf_2
::eco_edit_resize u_ref_store/u_write_queue/fanout8860 sg13g2_buf_2


# scan_en reaches u_gate_ref's scan enable at the end of a chain of eight
# buffers, all within 60 um of the port (-0.065 ns against the gate's clock,
# which stands at the clock pin): the enable takes the chain's first net.
set ::eco_sce [::eco_edit_iterm u_gate_ref/u_cell/SCE]
$::eco_sce disconnect
$::eco_sce connect [::eco_edit_net fanout15594/X]
utl::info FLW 152 "edit: u_gate_ref/u_cell/SCE moves to [[::eco_edit_net fanout15594/X] getName]"

# ------------------------------------------------------------------------------
# Port-register skew (sign-off's clocks check at the slow corner)
# ------------------------------------------------------------------------------

# The 24 late port registers are all u_control's, behind u_gate_ctrl, at the
# ends of five chains of wire buffers that climb from the tree's south half
# to the registers 900 to 1,550 um north (arrivals 3.58 to 3.69 ns against a
# mean of 2.90 ns). Each chain's head takes an earlier net of the same gated
# tree that passes near it, and a buffer left driving nothing is removed.
# Chain of wr_word[3], wr_line[0], wr_word[1] and wr_line[2]
::eco_edit_reparent wire17416/A clkbuf_2_2_0_gclk_ctrl/X
# Chain of wr_data[32], wr_data[11], wr_data[27], wr_data[49] and ref_ready.
# Moving wire17399 itself put ref_ready 0.55 ns earlier and its scan
# successor's hold at the fast corner to -0.015 ns on a trial.
::eco_edit_reparent max_length17400/A wire17383/X
# Chain of search_var_floor, command_var_floor and wr_word[4]
::eco_edit_reparent wire17422/A max_length17387/X
::eco_edit_remove wire17423
::eco_edit_remove wire17424
::eco_edit_remove wire17425
# Chain of wr_data[35], wr_line[4], wr_line[1], wr_line[3] and wr_data[30]
::eco_edit_reparent wire17420/A clkbuf_2_2_0_gclk_ctrl/X
# Chain of wr_data[7], [18], [29], [2], [45], [31] and [16]
::eco_edit_reparent wire17403/A wire17383/X
::eco_edit_remove wire17404
# Bank side of the reference write path: mouth_b_data[34..38] and
# stage_wdata[100..101] (3.57 ns, within 0.01 ns of the limit) hang 440 um
# south of their branch at the end of wire17324; the gated tree's net of
# wire17349 passes 35 um from it
::eco_edit_reparent wire17324/A wire17349/X

# ------------------------------------------------------------------------------
# Hold in the shift mode (the fast corner)
# ------------------------------------------------------------------------------

# The registers moved earlier above launch eight scan links whose hold at the
# fast corner fell from over 0.03 ns to -0.008 to +0.033 ns on a trial on
# sign-off's parasitics: a delay cell ahead of each scan data pin. The scan
# shift has 20 ns a bit.
foreach pin {
  {u_correlator/tmpl_square_3[10]$_DFFE_PN0P_/SCD}
  {u_correlator/u_refine/dx_q[8]$_DFFE_PN0N_/SCD}
  {u_correlator/u_refine/dx_q[9]$_DFFE_PN0N_/SCD}
  {u_ref_store/u_write_queue/entry[5][24]$_DFFE_PP_/SCD}
  {u_ref_store/u_write_queue/entry[9][24]$_DFFE_PP_/SCD}
  {u_correlator/u_score/u_best_mult/high[6]$_DFFE_PN0P_/SCD}
  {u_ref_store/u_write_queue/entry[0][54]$_DFFE_PP_/SCD}
  {u_ref_store/u_write_queue/entry[6][24]$_DFFE_PP_/SCD}
} {
  ::eco_edit_delay $pin sg13g2_dlygate4sd1_1
}
