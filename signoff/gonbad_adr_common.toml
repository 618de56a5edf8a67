# Gonbad-ADR: the sign-off settings that every configuration of the block shares: modes,
# memories, scan, the cells and ports that the checks allow, and the crossings.

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/sram/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) where a chain passes from hclk to clk flip-flops; transparent only in shift"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "AHB-Lite: SEQ and NONSEQ are handled alike, and no register holds more than 9 bits, so hwdata[31:8] is never stored"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.u_config.ack", "u_cdc.u_config.req", "u_cdc.u_status.ack", "u_cdc.u_status.req"]
reason = "toggle request and acknowledge of the configuration and status handshakes, each into a 2-flip-flop synchroniser"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hresetn"]
to = ["u_fab_rst_sync.sync_n"]
reason = "outside pin: the fabric reset, asserted asynchronously and released through its synchroniser"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_rst_sync.sync_n"]
reason = "outside pin: the core reset, asserted asynchronously and released through its synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_core_rst_sync.rst", "u_fab_rst_sync.rst"]
reason = "each domain's registered reset enters the other domain only through a 2-flip-flop synchroniser, to clear that side of the handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.u_status.hold"]
to = ["u_cdc.frames", "u_cdc.last"]
reason = "status word held unchanged from its request toggle until the acknowledge returns; captured on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.u_config.hold"]
to = ["u_cdc.cfg_enable", "u_cdc.cfg_thresh"]
reason = "configuration word held unchanged from its request toggle until the acknowledge returns; captured on the synchronised request"
