# Registers of 1.0 whose logic the interrupt changes
u_apb_regs.state[*]
u_apb_regs.pready_q
u_apb_regs.pslverr_q
u_apb_regs.prdata_q[2]
u_apb_regs.prdata_q[3]
u_apb_regs.prdata_q[4]
u_apb_regs.prdata_q[5]
u_apb_regs.prdata_q[7]
