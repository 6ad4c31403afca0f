# hand-off timing views: laypnr times a gate's inputs that carry one net as switching together, which
# the open timer and sign-off do not, so the views would read those ports up to 10 ps apart from them
set_joint_inputs 0
