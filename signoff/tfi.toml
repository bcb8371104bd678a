include = "signoff/tfi.limits.toml"
design = "design.json"
patience = 4

[vars]
build = "build/tfi"
layout = "final"

[files]
synth = "$build/synth.v"
odb = "$build/$layout.odb"
gds = "$build/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tfi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tfi_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) where a scan chain changes clock domain; transparent only in shift"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_host_clear_host.request", "u_host_clear_host.acknowledge", "u_host_clear_core.request", "u_host_clear_core.acknowledge",
        "u_ch_clear_ch.request", "u_ch_clear_ch.acknowledge", "u_ch_clear_core.request", "u_ch_clear_core.acknowledge",
        "u_reg_clear_reg.request", "u_reg_clear_reg.acknowledge", "u_reg_clear_core.request", "u_reg_clear_core.acknowledge"]
reason = "clear handshake flags, levels that each side synchronizes"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_fifo.write_gray", "u_host_fifo.read_gray", "u_head_fifo*.write_gray", "u_head_fifo*.read_gray",
        "u_host_fifo.read_binary[4]", "u_head_fifo*.read_binary[4]"]
reason = "Gray pointers of the host and head FIFOs; a read pointer's top Gray bit equals its top binary bit, and synthesis keeps one flop for both"

[[crossing]]
scheme = "synchroniser"
from = ["u_frame_ctrl.report_toggle", "u_host_port.report_ack_toggle", "u_channel_port.drain_toggle", "u_channel_port.underrun_toggle"]
reason = "toggle handshakes of the frame reports, drain marks and underrun flags"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.access_request", "u_regs.access_acknowledge", "u_regs.irq"]
reason = "four-phase register request and acknowledge, and the interrupt level"

[[crossing]]
scheme = "qualified"
from = ["u_host_fifo.storage", "u_head_fifo*.storage"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_frame_ctrl.report_msg"]
reason = "report message held from its toggle until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_write", "u_reg_port.access_address", "u_reg_port.access_wdata", "u_regs.access_rdata"]
reason = "register access fields and read data, held while the request or the acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_host_n", "rst_ch_n", "rst_reg_n"]
reason = "asynchronous reset pins, released through each domain's reset synchronizer"

# views for the chip level, committed as built (make views-commit)
[[rebuilt]]
committed = "views/tfi.lef"
built = "$build/views/tfi.lef"

[[rebuilt]]
committed = "views/tfi_slow.lib"
built = "$build/views/tfi_slow.lib"

[[rebuilt]]
committed = "views/tfi_fast.lib"
built = "$build/views/tfi_fast.lib"
