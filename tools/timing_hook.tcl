# ===========================================================================
# timing_hook.tcl - router timing settings for sign-off-like sessions
# ===========================================================================

# The router's delay calculation takes a faster conditional arc where a
# gate's inputs may switch together. Sign-off times each input alone, so
# sessions that must agree with it turn that off.
set_joint_inputs 0
