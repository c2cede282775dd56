# ----------------------------------------------------------------------------
# views_timer.tcl : timer setting of the hand-off timing models
# ----------------------------------------------------------------------------
# Sourced by flow/views.tcl after the corner's parasitics are read, before the
# timing model is written.
#
# By default laypnr times inputs of a gate that carry one signal as switching
# together ("Inputs that switch together" in report_dcalc), which shortens
# early delays. The sign-off timer (OpenSTA) times each input on its own, and
# the model must stand for the block as sign-off times it. On release 1.6's
# layout, on the rising hold path from rx_tready, laypnr took 0.083 ns off the
# A2 arc of an o22ai_1 at the slow corner as inputs switching together, and
# the model asked 87.9 ps more hold at rx_tready than the flat block timed in
# OpenSTA (tolerance 20 ps). Timed one by one, the model is within 2.7 ps there
# (run V2, runs/runs.rst).
# The layout stages keep the default, which is the more pessimistic for hold.

set_joint_inputs 0
