# Registers whose next state the patch changes in cases that the random
# patterns did not reach. The sign-off equivalence check found them on the
# first change list (runs/r7_eco.rst), and they are rebuilt from the synthesis.
u_readout.rd_ptr_q[5]
u_readout.rd_ptr_q[6]
