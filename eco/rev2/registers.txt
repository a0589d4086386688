# Registers whose next state revision 2 changes, each with the kept net of the patched RTL that stands
# for its next state in the start database, where the change only lays logic over it.
# The count
u_core_regs.drops[0]
u_core_regs.drops[1]
u_core_regs.drops[2]
u_core_regs.drops[3]
u_core_regs.drops[4]
u_core_regs.drops[5]
u_core_regs.drops[6]
u_core_regs.drops[7]
u_core_regs.drops[8]
u_core_regs.drops[9]
u_core_regs.drops[10]
u_core_regs.drops[11]
u_core_regs.drops[12]
u_core_regs.drops[13]
u_core_regs.drops[14]
u_core_regs.drops[15]
# The core's completion, for a read of DROPS
u_core_regs.host_rdata[0] u_core_regs.rdata_released[0]
u_core_regs.host_rdata[1] u_core_regs.rdata_released[1]
u_core_regs.host_rdata[2] u_core_regs.rdata_released[2]
u_core_regs.host_rdata[3] u_core_regs.rdata_released[3]
u_core_regs.host_rdata[4] u_core_regs.rdata_released[4]
u_core_regs.host_rdata[5] u_core_regs.rdata_released[5]
u_core_regs.host_rdata[6] u_core_regs.rdata_released[6]
u_core_regs.host_rdata[7] u_core_regs.rdata_released[7]
u_core_regs.host_rdata[8] u_core_regs.rdata_released[8]
u_core_regs.host_rdata[9] u_core_regs.rdata_released[9]
u_core_regs.host_rdata[10] u_core_regs.rdata_released[10]
u_core_regs.host_rdata[11] u_core_regs.rdata_released[11]
u_core_regs.host_rdata[12] u_core_regs.rdata_released[12]
u_core_regs.host_rdata[13] u_core_regs.rdata_released[13]
u_core_regs.host_rdata[14] u_core_regs.rdata_released[14]
u_core_regs.host_rdata[15] u_core_regs.rdata_released[15]
u_core_regs.host_error u_core_regs.error_released
# The revision field of ID
u_ahb.hrdata[8]
u_ahb.hrdata[9]
