include = "signoff/boarfish_rc.limits.toml"
design = "designs/boarfish_rc.json"
patience = 4

[files]
synth = "build/boarfish_rc/1_synth.v"
odb = "build/boarfish_rc/7_eco.odb"
gds = "build/boarfish_rc/7_eco.gds"

[[macro]]
name = "rc_tile"
lef = "build/rc_tile/views/rc_tile.lef"
gds = "build/rc_tile/7_eco.gds"
lib = { slow = "build/rc_tile/views/rc_tile_SS.lib", typical = "build/rc_tile/views/rc_tile_TT.lib", fast = "build/rc_tile/views/rc_tile_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/boarfish_rc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/boarfish_rc.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in after the floorplan and stitched by location after global placement, then put in order of clock arrival after the clock tree"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, and bit 0 of both is 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot", "s_axi_wstrb"]
reason = "only whole words are accessed: the low address bits, the protection type and the write strobes are ignored, as the specification's address map says"

[[crossing]]
scheme = "synchroniser"
from = ["access_req_reg", "access_ack_reg"]
reason = "request and acknowledge of the four-phase configuration handshake, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst.u_sync.stage1", "u_axi.u_rst_sync.stage1"]
reason = "an input with no clock, sampled only by the core and slave reset synchronizers, whose outputs reset every flop synchronously"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
to = ["u_axi.u_aresetn_sync.stage1"]
reason = "an input with no clock, sampled only by the slave's reset synchronizer, whose output resets the slave's flops synchronously; it also holds BVALID and RVALID low through one gate each, which reaches no register"

[[crossing]]
scheme = "qualified"
from = ["access_addr[*]_reg", "access_wdata[*]_reg", "access_write_reg"]
to = ["bus_addr[*]_reg", "bus_wdata[*]_reg", "bus_write_reg", "u_cfg.addr_q[*]_reg"]
reason = "held by the slave while access_req is up; the core copies them only once u_cfg.u_req_sync shows the request"

[[crossing]]
scheme = "qualified"
from = ["access_rdata[*]_reg"]
to = ["s_axi_rdata[*]_reg"]
reason = "held by the core until the request falls; the slave loads them only once u_axi.u_ack_sync shows the acknowledge"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile_p*_s*.scan_in"]
reason = "the tester holds the scan inputs still in functional mode, and the tiles' flops take them only in shift, with scan_en at 1"
