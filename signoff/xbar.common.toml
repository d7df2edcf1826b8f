# Entries that revisions A and B share

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_7"]
reason = "lockup latch of scan chain 7 between its axi_clk and clk flops, open while axi_clk is low; with scan_en low it feeds only a scan input that is not selected"

[[allow]]
what = "unread_input"
names = ["axi_awprot", "axi_arprot"]
reason = "AXI4-Lite protection attributes are accepted and ignored, since every register is open to every access type"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY or SLVERR, whose low bits are both 0"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are word-addressed and address bits 1:0 are ignored"

