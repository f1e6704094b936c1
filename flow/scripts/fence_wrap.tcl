# ==============================================================================
# fence_wrap.tcl  New cells join their fences before legalisation
# ==============================================================================

# The flow legalises new tree and repair buffers inside the tree and global
# route steps and offers no hook there. A buffer dropped inside a fence can
# only be legalised if it belongs to it, so the legaliser is wrapped once to
# run the level's fence script first.
if {[info commands ::detailed_placement_unfenced] eq ""} {
  rename ::detailed_placement ::detailed_placement_unfenced
  proc ::detailed_placement {args} {
    source $::env(FENCE_MEMBERS_TCL)
    ::detailed_placement_unfenced {*}$args
  }
}
