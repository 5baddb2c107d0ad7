# Marfa-CORR: macros and exceptions of every level

patience = 3

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x256"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axil_n"]
reason = "asynchronous reset pins, each sampled by a two-stage synchronizer"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "every register and memory part is a 32-bit word, so the two low byte-address bits select nothing; the write strobes carry the byte lanes"
