# ===========================================================================
# timing_hook.tcl - router timing settings of the layout sessions
# ===========================================================================

# The router's delay calculation takes a faster conditional arc where a
# gate's inputs may switch together. Sign-off times each input alone, so
# the flow turns that off.
set_joint_inputs 0
