# Hand-off timing views

# Time the inputs of a gate that one net drives one by one, as the kit's
# tables, the sign-off timer and the integrator's timer do. laypnr times them
# as switching together by default, which put the partition's rst setup up to
# 13.2 ps and the block's reg_req hold 3.8 ps under the sign-off's figures.
set_joint_inputs 0
