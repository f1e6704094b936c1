# ==============================================================================
# pre_cts.tcl  Tree buffers join the channel fences before legalisation
# ==============================================================================

# The flow legalises the new tree buffers right after clock_tree_synthesis
# and offers no hook there. Buffers the tree builder drops in a channel can
# only be legalised inside its fence, so the legaliser is wrapped once to
# hand them to the nearest fence first.
if {[info commands ::detailed_placement_unfenced] eq ""} {
  rename ::detailed_placement ::detailed_placement_unfenced
  proc ::detailed_placement {args} {
    source $::env(FLOW_SCRIPTS)/channel_members.tcl
    ::detailed_placement_unfenced {*}$args
  }
}
