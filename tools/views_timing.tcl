# Robin-BTB layout tool settings for the timing views

# Time the inputs of a gate that share one net one at a time, as the
# sign-off timer does. laypnr switches them together by default, which sped
# up an AO32x1 with A2 and A3 tied by 12 ps and gave the hold of
# predict0_ready 6.6 ps more pessimistic at SS than flat sign-off timing.
set_joint_inputs 0
