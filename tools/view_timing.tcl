# Timer settings under which make handoff writes the top's timing views (VIEW_TIMING_TCL of
# flow/scripts/views.tcl).
#
# laypnr times the inputs of a gate that carry one signal (such as B2 and B3 of an OA331 on one net)
# as switching together, which makes the gate faster on the early side and slower on some late
# arcs. The sign-off timer takes them one by one. With the default, the top's slow view gave up to
# 9.0 ps less hold slack than the routed top on reg_req, pd_valid and reg_addr (release run of
# release 1.1, view check); with joint inputs off the largest difference was 1.8 ps.
set_joint_inputs 0
