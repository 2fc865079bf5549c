# Timing settings of the hand-off models
# Sourced by flow/write_views.tcl before each corner's write_timing_model.
#
# laypnr times the inputs of a gate that carry one signal as switching
# together and adds a delay for it to the arc ("Inputs that switch together"
# in report_dcalc). Sign-off times each input alone, so a model written with
# that on holds arcs that sign-off and the chip's timer do not see: on layout
# R23 an AO32x1 on the apb_psel path to clock gate clockgate$_2 took 4.2 ps
# more, and the apb_* input setup slack of the slow model fell 5.3 ps under
# flat timing. With inputs timed one by one, the same layout's slow model is
# within 0.9 ps of flat timing in every port group.
set_joint_inputs 0
puts "views: gate inputs timed one by one, as sign-off times them"
