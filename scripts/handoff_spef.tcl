# ==============================================================================
# handoff_spef.tcl  Netlist and parasitics of a final database
# ==============================================================================

# Runs as 'openroad -no_init -exit' with HANDOFF_ODB and HANDOFF_NETLIST. With
# HANDOFF_SPEF set, the database is also extracted with HANDOFF_RCX_RULES. The
# kit's rules hold a single process corner, so one extraction serves the
# slow, typical and fast views alike.

read_db $::env(HANDOFF_ODB)

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Only cells without a signal pin are left out (fillers, decaps, taps). The
# flow's 6_final.v also drops the antenna diodes, although their pins are
# nodes of the extracted RC trees, and a SPEF read against it loses every
# load that the route reaches through a diode.
set block [ord::get_db_block]
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] ni {POWER GROUND}}
  }]
  if {1 ni $signals} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
puts "netlist written without [llength $physical] masters: [lsort $physical]"

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

if {[info exists ::env(HANDOFF_SPEF)] && $::env(HANDOFF_SPEF) ne ""} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
  write_spef $::env(HANDOFF_SPEF)
}
