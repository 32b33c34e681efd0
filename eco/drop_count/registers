# Registers whose next state the patch changes or adds
u_regs/count_dropped*
u_regs/drop_count_q*
u_deskew/drop_count*
