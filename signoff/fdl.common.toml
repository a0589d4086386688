[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "NONSEQ and SEQ are taken alike, so only htrans[1] is read; no register or tap is wider than 18 bits"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.sync_stage1"]
modes = ["func"]
reason = "rst_n is asynchronous and reaches the core only through its two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_bridge.u_hreset_sync.sync_stage1"]
reason = "the core sees the AHB reset through a synchronizer of its own, to hold its half of the crossing"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.cmd_toggle", "u_bridge.ack_toggle", "u_bridge.core_ready", "u_core_regs.status_acc_ovf", "u_core_regs.status_frame_err", "u_core_regs.status_sat", "u_sequencer.running"]
reason = "request and acknowledge toggles, core ready and the status levels, each through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.cmd_write", "u_ahb.cmd_addr", "u_ahb.cmd_wdata"]
reason = "the command is held while its request toggle is in flight, and the core takes it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.ack_error", "u_bridge.ack_rdata"]
reason = "the result is held while its acknowledge toggle is in flight, and the slave takes it on the synchronized toggle"
