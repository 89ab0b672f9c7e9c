include = "signoff/rfc.limits.toml"
design = "design.json"

# CLK and the divided clocks come from one root through identical gates
related_clocks = [["CLK", "DIV2", "DIV4"]]

[files]
synth = "build/synth/rfc.v"
def = "build/final/rfc_final.def"
gds = "build/final/rfc_final.gds"

# Port budgets that the limits leave to the implementation, from the specification's port table
[[timing.port]]
name = "div_sync"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "div_phase*"
modes = ["func"]
output_ns = [0.0, 0.440]

[[timing.port]]
name = "hrst_n"
modes = ["func"]
input_ns = [0.0, 1.250]

# The tester strobes every data pin on SCLK in shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rfc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfc_shift.sdc"]

# Kit memories with the project's own models
[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

# Constant outputs and unread inputs that the interface fixes
[[allow]]
what = "constant_output"
names = ["axi_awburst", "axi_arburst", "axi_awcache", "axi_arcache", "axi_awprot", "axi_arprot"]
reason = "the interface fixes INCR bursts, cache attributes 0011 and protection 000"

[[allow]]
what = "constant_output"
names = [
    "fetch_rsp_data[10]", "fetch_rsp_data[11]", "fetch_rsp_data[12]", "fetch_rsp_data[13]", "fetch_rsp_data[14]", "fetch_rsp_data[15]",
    "fetch_rsp_data[26]", "fetch_rsp_data[27]", "fetch_rsp_data[28]", "fetch_rsp_data[29]", "fetch_rsp_data[30]", "fetch_rsp_data[31]",
    "fetch_rsp_data[42]", "fetch_rsp_data[43]", "fetch_rsp_data[44]", "fetch_rsp_data[45]", "fetch_rsp_data[46]", "fetch_rsp_data[47]",
    "fetch_rsp_data[58]", "fetch_rsp_data[59]", "fetch_rsp_data[60]", "fetch_rsp_data[61]", "fetch_rsp_data[62]", "fetch_rsp_data[63]",
    "fetch_rsp_data[74]", "fetch_rsp_data[75]", "fetch_rsp_data[76]", "fetch_rsp_data[77]", "fetch_rsp_data[78]", "fetch_rsp_data[79]",
    "fetch_rsp_data[90]", "fetch_rsp_data[91]", "fetch_rsp_data[92]", "fetch_rsp_data[93]", "fetch_rsp_data[94]", "fetch_rsp_data[95]",
    "fetch_rsp_data[106]", "fetch_rsp_data[107]", "fetch_rsp_data[108]", "fetch_rsp_data[109]", "fetch_rsp_data[110]", "fetch_rsp_data[111]",
    "fetch_rsp_data[122]", "fetch_rsp_data[123]", "fetch_rsp_data[124]", "fetch_rsp_data[125]", "fetch_rsp_data[126]", "fetch_rsp_data[127]",
    "fetch_rsp_data[138]", "fetch_rsp_data[139]", "fetch_rsp_data[140]", "fetch_rsp_data[141]", "fetch_rsp_data[142]", "fetch_rsp_data[143]",
    "fetch_rsp_data[154]", "fetch_rsp_data[155]", "fetch_rsp_data[156]", "fetch_rsp_data[157]", "fetch_rsp_data[158]", "fetch_rsp_data[159]",
    "fetch_rsp_data[170]", "fetch_rsp_data[171]", "fetch_rsp_data[172]", "fetch_rsp_data[173]", "fetch_rsp_data[174]", "fetch_rsp_data[175]",
    "fetch_rsp_data[186]", "fetch_rsp_data[187]", "fetch_rsp_data[188]", "fetch_rsp_data[189]", "fetch_rsp_data[190]", "fetch_rsp_data[191]",
    "fetch_rsp_data[202]", "fetch_rsp_data[203]", "fetch_rsp_data[204]", "fetch_rsp_data[205]", "fetch_rsp_data[206]", "fetch_rsp_data[207]",
    "fetch_rsp_data[218]", "fetch_rsp_data[219]", "fetch_rsp_data[220]", "fetch_rsp_data[221]", "fetch_rsp_data[222]", "fetch_rsp_data[223]",
    "fetch_rsp_data[234]", "fetch_rsp_data[235]", "fetch_rsp_data[236]", "fetch_rsp_data[237]", "fetch_rsp_data[238]", "fetch_rsp_data[239]",
    "fetch_rsp_data[250]", "fetch_rsp_data[251]", "fetch_rsp_data[252]", "fetch_rsp_data[253]", "fetch_rsp_data[254]", "fetch_rsp_data[255]"
]
reason = "samples have 10 bits, so the upper six bits of every 16-bit container are zero"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "only word transfers are legal, so the byte offset is not decoded"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes NONSEQ and SEQ alike and ignores IDLE and BUSY, so only bit 1 matters"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a field above bit 27"

[[allow]]
what = "unread_input"
names = ["axi_bid[1]", "axi_bid[2]", "axi_bid[3]", "axi_bid[4]", "axi_bid[5]"]
reason = "write responses are routed by ID bit 0 alone, since writes use IDs 0 and 1"

[[allow]]
what = "unread_input"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "SLVERR and DECERR both set bit 1, which alone marks an error"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after global placement"

# Configuration crossing, HCLK to CLK
[[crossing]]
scheme = "synchroniser"
from = ["u_cfgx.req_q"]
reason = "register access request, held until acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.write_q", "u_ahb.addr_q", "u_ahb.wdata_q"]
reason = "access held by the AHB slave while the request is up"

# Configuration crossing, CLK to HCLK
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_q", "u_regs.irq_q", "u_rst.u_sync_clk.stage2_q"]
reason = "acknowledge, interrupt level and CLK reset state"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_q", "u_regs.error_q"]
reason = "read data and response held with the acknowledge"

# Asynchronous reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, asserted asynchronously and released through one synchronizer a domain"

# Supply feed points: the SoC's bumps, 16 um pads 50 um apart for each rail in two rows, on the M9 straps under them (the floorplan chapter derives them)
[power]
sources.VDD = [["M9", 536.535, 73.195], ["M9", 511.535, 23.195], ["M9", 486.535, 73.195], ["M9", 461.535, 23.195], ["M9", 436.535, 73.195], ["M9", 411.535, 23.195], ["M9", 386.535, 73.195], ["M9", 361.535, 23.195], ["M9", 336.535, 73.195], ["M9", 311.535, 23.195], ["M9", 286.535, 73.195], ["M9", 261.535, 23.195], ["M9", 236.535, 73.195], ["M9", 211.535, 23.195], ["M9", 186.535, 73.195], ["M9", 161.535, 23.195], ["M9", 136.535, 73.195], ["M9", 111.535, 23.195], ["M9", 86.535, 73.195], ["M9", 61.535, 23.195], ["M9", 36.535, 73.195], ["M9", 11.535, 23.195]]
sources.VSS = [["M9", 542.785, 23.195], ["M9", 517.785, 73.195], ["M9", 492.785, 23.195], ["M9", 467.785, 73.195], ["M9", 442.785, 23.195], ["M9", 417.785, 73.195], ["M9", 392.785, 23.195], ["M9", 367.785, 73.195], ["M9", 342.785, 23.195], ["M9", 317.785, 73.195], ["M9", 292.785, 23.195], ["M9", 267.785, 73.195], ["M9", 242.785, 23.195], ["M9", 217.785, 73.195], ["M9", 192.785, 23.195], ["M9", 167.785, 73.195], ["M9", 142.785, 23.195], ["M9", 117.785, 73.195], ["M9", 92.785, 23.195], ["M9", 67.785, 73.195], ["M9", 42.785, 23.195]]
