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
sources.VDD = [["M9", 544.348, 67.195], ["M9", 544.348, 69.195], ["M9", 544.348, 71.195], ["M9", 544.348, 73.195], ["M9", 544.348, 75.195], ["M9", 544.348, 77.195], ["M9", 544.348, 79.195], ["M9", 538.098, 67.195], ["M9", 538.098, 69.195], ["M9", 538.098, 71.195], ["M9", 538.098, 73.195], ["M9", 538.098, 75.195], ["M9", 538.098, 77.195], ["M9", 538.098, 79.195], ["M9", 531.848, 67.195], ["M9", 531.848, 69.195], ["M9", 531.848, 71.195], ["M9", 531.848, 73.195], ["M9", 531.848, 75.195], ["M9", 531.848, 77.195], ["M9", 531.848, 79.195], ["M9", 519.348, 17.195], ["M9", 519.348, 19.195], ["M9", 519.348, 21.195], ["M9", 519.348, 23.195], ["M9", 519.348, 25.195], ["M9", 519.348, 27.195], ["M9", 519.348, 29.195], ["M9", 513.098, 17.195], ["M9", 513.098, 19.195], ["M9", 513.098, 21.195], ["M9", 513.098, 23.195], ["M9", 513.098, 25.195], ["M9", 513.098, 27.195], ["M9", 513.098, 29.195], ["M9", 506.848, 17.195], ["M9", 506.848, 19.195], ["M9", 506.848, 21.195], ["M9", 506.848, 23.195], ["M9", 506.848, 25.195], ["M9", 506.848, 27.195], ["M9", 506.848, 29.195], ["M9", 494.348, 67.195], ["M9", 494.348, 69.195], ["M9", 494.348, 71.195], ["M9", 494.348, 73.195], ["M9", 494.348, 75.195], ["M9", 494.348, 77.195], ["M9", 494.348, 79.195], ["M9", 488.098, 67.195], ["M9", 488.098, 69.195], ["M9", 488.098, 71.195], ["M9", 488.098, 73.195], ["M9", 488.098, 75.195], ["M9", 488.098, 77.195], ["M9", 488.098, 79.195], ["M9", 481.848, 67.195], ["M9", 481.848, 69.195], ["M9", 481.848, 71.195], ["M9", 481.848, 73.195], ["M9", 481.848, 75.195], ["M9", 481.848, 77.195], ["M9", 481.848, 79.195], ["M9", 469.348, 17.195], ["M9", 469.348, 19.195], ["M9", 469.348, 21.195], ["M9", 469.348, 23.195], ["M9", 469.348, 25.195], ["M9", 469.348, 27.195], ["M9", 469.348, 29.195], ["M9", 463.098, 17.195], ["M9", 463.098, 19.195], ["M9", 463.098, 21.195], ["M9", 463.098, 23.195], ["M9", 463.098, 25.195], ["M9", 463.098, 27.195], ["M9", 463.098, 29.195], ["M9", 456.848, 17.195], ["M9", 456.848, 19.195], ["M9", 456.848, 21.195], ["M9", 456.848, 23.195], ["M9", 456.848, 25.195], ["M9", 456.848, 27.195], ["M9", 456.848, 29.195], ["M9", 444.348, 67.195], ["M9", 444.348, 69.195], ["M9", 444.348, 71.195], ["M9", 444.348, 73.195], ["M9", 444.348, 75.195], ["M9", 444.348, 77.195], ["M9", 444.348, 79.195], ["M9", 438.098, 67.195], ["M9", 438.098, 69.195], ["M9", 438.098, 71.195], ["M9", 438.098, 73.195], ["M9", 438.098, 75.195], ["M9", 438.098, 77.195], ["M9", 438.098, 79.195], ["M9", 431.848, 67.195], ["M9", 431.848, 69.195], ["M9", 431.848, 71.195], ["M9", 431.848, 73.195], ["M9", 431.848, 75.195], ["M9", 431.848, 77.195], ["M9", 431.848, 79.195], ["M9", 419.348, 17.195], ["M9", 419.348, 19.195], ["M9", 419.348, 21.195], ["M9", 419.348, 23.195], ["M9", 419.348, 25.195], ["M9", 419.348, 27.195], ["M9", 419.348, 29.195], ["M9", 413.098, 17.195], ["M9", 413.098, 19.195], ["M9", 413.098, 21.195], ["M9", 413.098, 23.195], ["M9", 413.098, 25.195], ["M9", 413.098, 27.195], ["M9", 413.098, 29.195], ["M9", 406.848, 17.195], ["M9", 406.848, 19.195], ["M9", 406.848, 21.195], ["M9", 406.848, 23.195], ["M9", 406.848, 25.195], ["M9", 406.848, 27.195], ["M9", 406.848, 29.195], ["M9", 394.348, 67.195], ["M9", 394.348, 69.195], ["M9", 394.348, 71.195], ["M9", 394.348, 73.195], ["M9", 394.348, 75.195], ["M9", 394.348, 77.195], ["M9", 394.348, 79.195], ["M9", 388.098, 67.195], ["M9", 388.098, 69.195], ["M9", 388.098, 71.195], ["M9", 388.098, 73.195], ["M9", 388.098, 75.195], ["M9", 388.098, 77.195], ["M9", 388.098, 79.195], ["M9", 381.848, 67.195], ["M9", 381.848, 69.195], ["M9", 381.848, 71.195], ["M9", 381.848, 73.195], ["M9", 381.848, 75.195], ["M9", 381.848, 77.195], ["M9", 381.848, 79.195], ["M9", 369.348, 17.195], ["M9", 369.348, 19.195], ["M9", 369.348, 21.195], ["M9", 369.348, 23.195], ["M9", 369.348, 25.195], ["M9", 369.348, 27.195], ["M9", 369.348, 29.195], ["M9", 363.098, 17.195], ["M9", 363.098, 19.195], ["M9", 363.098, 21.195], ["M9", 363.098, 23.195], ["M9", 363.098, 25.195], ["M9", 363.098, 27.195], ["M9", 363.098, 29.195], ["M9", 356.848, 17.195], ["M9", 356.848, 19.195], ["M9", 356.848, 21.195], ["M9", 356.848, 23.195], ["M9", 356.848, 25.195], ["M9", 356.848, 27.195], ["M9", 356.848, 29.195], ["M9", 344.348, 67.195], ["M9", 344.348, 69.195], ["M9", 344.348, 71.195], ["M9", 344.348, 73.195], ["M9", 344.348, 75.195], ["M9", 344.348, 77.195], ["M9", 344.348, 79.195], ["M9", 338.098, 67.195], ["M9", 338.098, 69.195], ["M9", 338.098, 71.195], ["M9", 338.098, 73.195], ["M9", 338.098, 75.195], ["M9", 338.098, 77.195], ["M9", 338.098, 79.195], ["M9", 331.848, 67.195], ["M9", 331.848, 69.195], ["M9", 331.848, 71.195], ["M9", 331.848, 73.195], ["M9", 331.848, 75.195], ["M9", 331.848, 77.195], ["M9", 331.848, 79.195], ["M9", 319.348, 17.195], ["M9", 319.348, 19.195], ["M9", 319.348, 21.195], ["M9", 319.348, 23.195], ["M9", 319.348, 25.195], ["M9", 319.348, 27.195], ["M9", 319.348, 29.195], ["M9", 313.098, 17.195], ["M9", 313.098, 19.195], ["M9", 313.098, 21.195], ["M9", 313.098, 23.195], ["M9", 313.098, 25.195], ["M9", 313.098, 27.195], ["M9", 313.098, 29.195], ["M9", 306.848, 17.195], ["M9", 306.848, 19.195], ["M9", 306.848, 21.195], ["M9", 306.848, 23.195], ["M9", 306.848, 25.195], ["M9", 306.848, 27.195], ["M9", 306.848, 29.195], ["M9", 294.348, 67.195], ["M9", 294.348, 69.195], ["M9", 294.348, 71.195], ["M9", 294.348, 73.195], ["M9", 294.348, 75.195], ["M9", 294.348, 77.195], ["M9", 294.348, 79.195], ["M9", 288.098, 67.195], ["M9", 288.098, 69.195], ["M9", 288.098, 71.195], ["M9", 288.098, 73.195], ["M9", 288.098, 75.195], ["M9", 288.098, 77.195], ["M9", 288.098, 79.195], ["M9", 281.848, 67.195], ["M9", 281.848, 69.195], ["M9", 281.848, 71.195], ["M9", 281.848, 73.195], ["M9", 281.848, 75.195], ["M9", 281.848, 77.195], ["M9", 281.848, 79.195], ["M9", 269.348, 17.195], ["M9", 269.348, 19.195], ["M9", 269.348, 21.195], ["M9", 269.348, 23.195], ["M9", 269.348, 25.195], ["M9", 269.348, 27.195], ["M9", 269.348, 29.195], ["M9", 263.098, 17.195], ["M9", 263.098, 19.195], ["M9", 263.098, 21.195], ["M9", 263.098, 23.195], ["M9", 263.098, 25.195], ["M9", 263.098, 27.195], ["M9", 263.098, 29.195], ["M9", 256.848, 17.195], ["M9", 256.848, 19.195], ["M9", 256.848, 21.195], ["M9", 256.848, 23.195], ["M9", 256.848, 25.195], ["M9", 256.848, 27.195], ["M9", 256.848, 29.195], ["M9", 244.348, 67.195], ["M9", 244.348, 69.195], ["M9", 244.348, 71.195], ["M9", 244.348, 73.195], ["M9", 244.348, 75.195], ["M9", 244.348, 77.195], ["M9", 244.348, 79.195], ["M9", 238.098, 67.195], ["M9", 238.098, 69.195], ["M9", 238.098, 71.195], ["M9", 238.098, 73.195], ["M9", 238.098, 75.195], ["M9", 238.098, 77.195], ["M9", 238.098, 79.195], ["M9", 231.848, 67.195], ["M9", 231.848, 69.195], ["M9", 231.848, 71.195], ["M9", 231.848, 73.195], ["M9", 231.848, 75.195], ["M9", 231.848, 77.195], ["M9", 231.848, 79.195], ["M9", 219.348, 17.195], ["M9", 219.348, 19.195], ["M9", 219.348, 21.195], ["M9", 219.348, 23.195], ["M9", 219.348, 25.195], ["M9", 219.348, 27.195], ["M9", 219.348, 29.195], ["M9", 213.098, 17.195], ["M9", 213.098, 19.195], ["M9", 213.098, 21.195], ["M9", 213.098, 23.195], ["M9", 213.098, 25.195], ["M9", 213.098, 27.195], ["M9", 213.098, 29.195], ["M9", 206.848, 17.195], ["M9", 206.848, 19.195], ["M9", 206.848, 21.195], ["M9", 206.848, 23.195], ["M9", 206.848, 25.195], ["M9", 206.848, 27.195], ["M9", 206.848, 29.195], ["M9", 194.348, 67.195], ["M9", 194.348, 69.195], ["M9", 194.348, 71.195], ["M9", 194.348, 73.195], ["M9", 194.348, 75.195], ["M9", 194.348, 77.195], ["M9", 194.348, 79.195], ["M9", 188.098, 67.195], ["M9", 188.098, 69.195], ["M9", 188.098, 71.195], ["M9", 188.098, 73.195], ["M9", 188.098, 75.195], ["M9", 188.098, 77.195], ["M9", 188.098, 79.195], ["M9", 181.848, 67.195], ["M9", 181.848, 69.195], ["M9", 181.848, 71.195], ["M9", 181.848, 73.195], ["M9", 181.848, 75.195], ["M9", 181.848, 77.195], ["M9", 181.848, 79.195], ["M9", 169.348, 17.195], ["M9", 169.348, 19.195], ["M9", 169.348, 21.195], ["M9", 169.348, 23.195], ["M9", 169.348, 25.195], ["M9", 169.348, 27.195], ["M9", 169.348, 29.195], ["M9", 163.098, 17.195], ["M9", 163.098, 19.195], ["M9", 163.098, 21.195], ["M9", 163.098, 23.195], ["M9", 163.098, 25.195], ["M9", 163.098, 27.195], ["M9", 163.098, 29.195], ["M9", 156.848, 17.195], ["M9", 156.848, 19.195], ["M9", 156.848, 21.195], ["M9", 156.848, 23.195], ["M9", 156.848, 25.195], ["M9", 156.848, 27.195], ["M9", 156.848, 29.195], ["M9", 144.348, 67.195], ["M9", 144.348, 69.195], ["M9", 144.348, 71.195], ["M9", 144.348, 73.195], ["M9", 144.348, 75.195], ["M9", 144.348, 77.195], ["M9", 144.348, 79.195], ["M9", 138.098, 67.195], ["M9", 138.098, 69.195], ["M9", 138.098, 71.195], ["M9", 138.098, 73.195], ["M9", 138.098, 75.195], ["M9", 138.098, 77.195], ["M9", 138.098, 79.195], ["M9", 131.848, 67.195], ["M9", 131.848, 69.195], ["M9", 131.848, 71.195], ["M9", 131.848, 73.195], ["M9", 131.848, 75.195], ["M9", 131.848, 77.195], ["M9", 131.848, 79.195], ["M9", 119.348, 17.195], ["M9", 119.348, 19.195], ["M9", 119.348, 21.195], ["M9", 119.348, 23.195], ["M9", 119.348, 25.195], ["M9", 119.348, 27.195], ["M9", 119.348, 29.195], ["M9", 113.098, 17.195], ["M9", 113.098, 19.195], ["M9", 113.098, 21.195], ["M9", 113.098, 23.195], ["M9", 113.098, 25.195], ["M9", 113.098, 27.195], ["M9", 113.098, 29.195], ["M9", 106.848, 17.195], ["M9", 106.848, 19.195], ["M9", 106.848, 21.195], ["M9", 106.848, 23.195], ["M9", 106.848, 25.195], ["M9", 106.848, 27.195], ["M9", 106.848, 29.195], ["M9", 94.348, 67.195], ["M9", 94.348, 69.195], ["M9", 94.348, 71.195], ["M9", 94.348, 73.195], ["M9", 94.348, 75.195], ["M9", 94.348, 77.195], ["M9", 94.348, 79.195], ["M9", 88.098, 67.195], ["M9", 88.098, 69.195], ["M9", 88.098, 71.195], ["M9", 88.098, 73.195], ["M9", 88.098, 75.195], ["M9", 88.098, 77.195], ["M9", 88.098, 79.195], ["M9", 81.848, 67.195], ["M9", 81.848, 69.195], ["M9", 81.848, 71.195], ["M9", 81.848, 73.195], ["M9", 81.848, 75.195], ["M9", 81.848, 77.195], ["M9", 81.848, 79.195], ["M9", 69.348, 17.195], ["M9", 69.348, 19.195], ["M9", 69.348, 21.195], ["M9", 69.348, 23.195], ["M9", 69.348, 25.195], ["M9", 69.348, 27.195], ["M9", 69.348, 29.195], ["M9", 63.098, 17.195], ["M9", 63.098, 19.195], ["M9", 63.098, 21.195], ["M9", 63.098, 23.195], ["M9", 63.098, 25.195], ["M9", 63.098, 27.195], ["M9", 63.098, 29.195], ["M9", 56.848, 17.195], ["M9", 56.848, 19.195], ["M9", 56.848, 21.195], ["M9", 56.848, 23.195], ["M9", 56.848, 25.195], ["M9", 56.848, 27.195], ["M9", 56.848, 29.195], ["M9", 44.348, 67.195], ["M9", 44.348, 69.195], ["M9", 44.348, 71.195], ["M9", 44.348, 73.195], ["M9", 44.348, 75.195], ["M9", 44.348, 77.195], ["M9", 44.348, 79.195], ["M9", 38.098, 67.195], ["M9", 38.098, 69.195], ["M9", 38.098, 71.195], ["M9", 38.098, 73.195], ["M9", 38.098, 75.195], ["M9", 38.098, 77.195], ["M9", 38.098, 79.195], ["M9", 31.848, 67.195], ["M9", 31.848, 69.195], ["M9", 31.848, 71.195], ["M9", 31.848, 73.195], ["M9", 31.848, 75.195], ["M9", 31.848, 77.195], ["M9", 31.848, 79.195], ["M9", 19.348, 17.195], ["M9", 19.348, 19.195], ["M9", 19.348, 21.195], ["M9", 19.348, 23.195], ["M9", 19.348, 25.195], ["M9", 19.348, 27.195], ["M9", 19.348, 29.195], ["M9", 13.098, 17.195], ["M9", 13.098, 19.195], ["M9", 13.098, 21.195], ["M9", 13.098, 23.195], ["M9", 13.098, 25.195], ["M9", 13.098, 27.195], ["M9", 13.098, 29.195], ["M9", 6.848, 17.195], ["M9", 6.848, 19.195], ["M9", 6.848, 21.195], ["M9", 6.848, 23.195], ["M9", 6.848, 25.195], ["M9", 6.848, 27.195], ["M9", 6.848, 29.195]]
sources.VSS = [["M9", 547.473, 17.195], ["M9", 547.473, 19.195], ["M9", 547.473, 21.195], ["M9", 547.473, 23.195], ["M9", 547.473, 25.195], ["M9", 547.473, 27.195], ["M9", 547.473, 29.195], ["M9", 541.223, 17.195], ["M9", 541.223, 19.195], ["M9", 541.223, 21.195], ["M9", 541.223, 23.195], ["M9", 541.223, 25.195], ["M9", 541.223, 27.195], ["M9", 541.223, 29.195], ["M9", 534.973, 17.195], ["M9", 534.973, 19.195], ["M9", 534.973, 21.195], ["M9", 534.973, 23.195], ["M9", 534.973, 25.195], ["M9", 534.973, 27.195], ["M9", 534.973, 29.195], ["M9", 522.473, 67.195], ["M9", 522.473, 69.195], ["M9", 522.473, 71.195], ["M9", 522.473, 73.195], ["M9", 522.473, 75.195], ["M9", 522.473, 77.195], ["M9", 522.473, 79.195], ["M9", 516.223, 67.195], ["M9", 516.223, 69.195], ["M9", 516.223, 71.195], ["M9", 516.223, 73.195], ["M9", 516.223, 75.195], ["M9", 516.223, 77.195], ["M9", 516.223, 79.195], ["M9", 509.973, 67.195], ["M9", 509.973, 69.195], ["M9", 509.973, 71.195], ["M9", 509.973, 73.195], ["M9", 509.973, 75.195], ["M9", 509.973, 77.195], ["M9", 509.973, 79.195], ["M9", 497.473, 17.195], ["M9", 497.473, 19.195], ["M9", 497.473, 21.195], ["M9", 497.473, 23.195], ["M9", 497.473, 25.195], ["M9", 497.473, 27.195], ["M9", 497.473, 29.195], ["M9", 491.223, 17.195], ["M9", 491.223, 19.195], ["M9", 491.223, 21.195], ["M9", 491.223, 23.195], ["M9", 491.223, 25.195], ["M9", 491.223, 27.195], ["M9", 491.223, 29.195], ["M9", 484.973, 17.195], ["M9", 484.973, 19.195], ["M9", 484.973, 21.195], ["M9", 484.973, 23.195], ["M9", 484.973, 25.195], ["M9", 484.973, 27.195], ["M9", 484.973, 29.195], ["M9", 472.473, 67.195], ["M9", 472.473, 69.195], ["M9", 472.473, 71.195], ["M9", 472.473, 73.195], ["M9", 472.473, 75.195], ["M9", 472.473, 77.195], ["M9", 472.473, 79.195], ["M9", 466.223, 67.195], ["M9", 466.223, 69.195], ["M9", 466.223, 71.195], ["M9", 466.223, 73.195], ["M9", 466.223, 75.195], ["M9", 466.223, 77.195], ["M9", 466.223, 79.195], ["M9", 459.973, 67.195], ["M9", 459.973, 69.195], ["M9", 459.973, 71.195], ["M9", 459.973, 73.195], ["M9", 459.973, 75.195], ["M9", 459.973, 77.195], ["M9", 459.973, 79.195], ["M9", 447.473, 17.195], ["M9", 447.473, 19.195], ["M9", 447.473, 21.195], ["M9", 447.473, 23.195], ["M9", 447.473, 25.195], ["M9", 447.473, 27.195], ["M9", 447.473, 29.195], ["M9", 441.223, 17.195], ["M9", 441.223, 19.195], ["M9", 441.223, 21.195], ["M9", 441.223, 23.195], ["M9", 441.223, 25.195], ["M9", 441.223, 27.195], ["M9", 441.223, 29.195], ["M9", 434.973, 17.195], ["M9", 434.973, 19.195], ["M9", 434.973, 21.195], ["M9", 434.973, 23.195], ["M9", 434.973, 25.195], ["M9", 434.973, 27.195], ["M9", 434.973, 29.195], ["M9", 422.473, 67.195], ["M9", 422.473, 69.195], ["M9", 422.473, 71.195], ["M9", 422.473, 73.195], ["M9", 422.473, 75.195], ["M9", 422.473, 77.195], ["M9", 422.473, 79.195], ["M9", 416.223, 67.195], ["M9", 416.223, 69.195], ["M9", 416.223, 71.195], ["M9", 416.223, 73.195], ["M9", 416.223, 75.195], ["M9", 416.223, 77.195], ["M9", 416.223, 79.195], ["M9", 409.973, 67.195], ["M9", 409.973, 69.195], ["M9", 409.973, 71.195], ["M9", 409.973, 73.195], ["M9", 409.973, 75.195], ["M9", 409.973, 77.195], ["M9", 409.973, 79.195], ["M9", 397.473, 17.195], ["M9", 397.473, 19.195], ["M9", 397.473, 21.195], ["M9", 397.473, 23.195], ["M9", 397.473, 25.195], ["M9", 397.473, 27.195], ["M9", 397.473, 29.195], ["M9", 391.223, 17.195], ["M9", 391.223, 19.195], ["M9", 391.223, 21.195], ["M9", 391.223, 23.195], ["M9", 391.223, 25.195], ["M9", 391.223, 27.195], ["M9", 391.223, 29.195], ["M9", 384.973, 17.195], ["M9", 384.973, 19.195], ["M9", 384.973, 21.195], ["M9", 384.973, 23.195], ["M9", 384.973, 25.195], ["M9", 384.973, 27.195], ["M9", 384.973, 29.195], ["M9", 372.473, 67.195], ["M9", 372.473, 69.195], ["M9", 372.473, 71.195], ["M9", 372.473, 73.195], ["M9", 372.473, 75.195], ["M9", 372.473, 77.195], ["M9", 372.473, 79.195], ["M9", 366.223, 67.195], ["M9", 366.223, 69.195], ["M9", 366.223, 71.195], ["M9", 366.223, 73.195], ["M9", 366.223, 75.195], ["M9", 366.223, 77.195], ["M9", 366.223, 79.195], ["M9", 359.973, 67.195], ["M9", 359.973, 69.195], ["M9", 359.973, 71.195], ["M9", 359.973, 73.195], ["M9", 359.973, 75.195], ["M9", 359.973, 77.195], ["M9", 359.973, 79.195], ["M9", 347.473, 17.195], ["M9", 347.473, 19.195], ["M9", 347.473, 21.195], ["M9", 347.473, 23.195], ["M9", 347.473, 25.195], ["M9", 347.473, 27.195], ["M9", 347.473, 29.195], ["M9", 341.223, 17.195], ["M9", 341.223, 19.195], ["M9", 341.223, 21.195], ["M9", 341.223, 23.195], ["M9", 341.223, 25.195], ["M9", 341.223, 27.195], ["M9", 341.223, 29.195], ["M9", 334.973, 17.195], ["M9", 334.973, 19.195], ["M9", 334.973, 21.195], ["M9", 334.973, 23.195], ["M9", 334.973, 25.195], ["M9", 334.973, 27.195], ["M9", 334.973, 29.195], ["M9", 322.473, 67.195], ["M9", 322.473, 69.195], ["M9", 322.473, 71.195], ["M9", 322.473, 73.195], ["M9", 322.473, 75.195], ["M9", 322.473, 77.195], ["M9", 322.473, 79.195], ["M9", 316.223, 67.195], ["M9", 316.223, 69.195], ["M9", 316.223, 71.195], ["M9", 316.223, 73.195], ["M9", 316.223, 75.195], ["M9", 316.223, 77.195], ["M9", 316.223, 79.195], ["M9", 309.973, 67.195], ["M9", 309.973, 69.195], ["M9", 309.973, 71.195], ["M9", 309.973, 73.195], ["M9", 309.973, 75.195], ["M9", 309.973, 77.195], ["M9", 309.973, 79.195], ["M9", 297.473, 17.195], ["M9", 297.473, 19.195], ["M9", 297.473, 21.195], ["M9", 297.473, 23.195], ["M9", 297.473, 25.195], ["M9", 297.473, 27.195], ["M9", 297.473, 29.195], ["M9", 291.223, 17.195], ["M9", 291.223, 19.195], ["M9", 291.223, 21.195], ["M9", 291.223, 23.195], ["M9", 291.223, 25.195], ["M9", 291.223, 27.195], ["M9", 291.223, 29.195], ["M9", 284.973, 17.195], ["M9", 284.973, 19.195], ["M9", 284.973, 21.195], ["M9", 284.973, 23.195], ["M9", 284.973, 25.195], ["M9", 284.973, 27.195], ["M9", 284.973, 29.195], ["M9", 272.473, 67.195], ["M9", 272.473, 69.195], ["M9", 272.473, 71.195], ["M9", 272.473, 73.195], ["M9", 272.473, 75.195], ["M9", 272.473, 77.195], ["M9", 272.473, 79.195], ["M9", 266.223, 67.195], ["M9", 266.223, 69.195], ["M9", 266.223, 71.195], ["M9", 266.223, 73.195], ["M9", 266.223, 75.195], ["M9", 266.223, 77.195], ["M9", 266.223, 79.195], ["M9", 259.973, 67.195], ["M9", 259.973, 69.195], ["M9", 259.973, 71.195], ["M9", 259.973, 73.195], ["M9", 259.973, 75.195], ["M9", 259.973, 77.195], ["M9", 259.973, 79.195], ["M9", 247.473, 17.195], ["M9", 247.473, 19.195], ["M9", 247.473, 21.195], ["M9", 247.473, 23.195], ["M9", 247.473, 25.195], ["M9", 247.473, 27.195], ["M9", 247.473, 29.195], ["M9", 241.223, 17.195], ["M9", 241.223, 19.195], ["M9", 241.223, 21.195], ["M9", 241.223, 23.195], ["M9", 241.223, 25.195], ["M9", 241.223, 27.195], ["M9", 241.223, 29.195], ["M9", 234.973, 17.195], ["M9", 234.973, 19.195], ["M9", 234.973, 21.195], ["M9", 234.973, 23.195], ["M9", 234.973, 25.195], ["M9", 234.973, 27.195], ["M9", 234.973, 29.195], ["M9", 222.473, 67.195], ["M9", 222.473, 69.195], ["M9", 222.473, 71.195], ["M9", 222.473, 73.195], ["M9", 222.473, 75.195], ["M9", 222.473, 77.195], ["M9", 222.473, 79.195], ["M9", 216.223, 67.195], ["M9", 216.223, 69.195], ["M9", 216.223, 71.195], ["M9", 216.223, 73.195], ["M9", 216.223, 75.195], ["M9", 216.223, 77.195], ["M9", 216.223, 79.195], ["M9", 209.973, 67.195], ["M9", 209.973, 69.195], ["M9", 209.973, 71.195], ["M9", 209.973, 73.195], ["M9", 209.973, 75.195], ["M9", 209.973, 77.195], ["M9", 209.973, 79.195], ["M9", 197.473, 17.195], ["M9", 197.473, 19.195], ["M9", 197.473, 21.195], ["M9", 197.473, 23.195], ["M9", 197.473, 25.195], ["M9", 197.473, 27.195], ["M9", 197.473, 29.195], ["M9", 191.223, 17.195], ["M9", 191.223, 19.195], ["M9", 191.223, 21.195], ["M9", 191.223, 23.195], ["M9", 191.223, 25.195], ["M9", 191.223, 27.195], ["M9", 191.223, 29.195], ["M9", 184.973, 17.195], ["M9", 184.973, 19.195], ["M9", 184.973, 21.195], ["M9", 184.973, 23.195], ["M9", 184.973, 25.195], ["M9", 184.973, 27.195], ["M9", 184.973, 29.195], ["M9", 172.473, 67.195], ["M9", 172.473, 69.195], ["M9", 172.473, 71.195], ["M9", 172.473, 73.195], ["M9", 172.473, 75.195], ["M9", 172.473, 77.195], ["M9", 172.473, 79.195], ["M9", 166.223, 67.195], ["M9", 166.223, 69.195], ["M9", 166.223, 71.195], ["M9", 166.223, 73.195], ["M9", 166.223, 75.195], ["M9", 166.223, 77.195], ["M9", 166.223, 79.195], ["M9", 159.973, 67.195], ["M9", 159.973, 69.195], ["M9", 159.973, 71.195], ["M9", 159.973, 73.195], ["M9", 159.973, 75.195], ["M9", 159.973, 77.195], ["M9", 159.973, 79.195], ["M9", 147.473, 17.195], ["M9", 147.473, 19.195], ["M9", 147.473, 21.195], ["M9", 147.473, 23.195], ["M9", 147.473, 25.195], ["M9", 147.473, 27.195], ["M9", 147.473, 29.195], ["M9", 141.223, 17.195], ["M9", 141.223, 19.195], ["M9", 141.223, 21.195], ["M9", 141.223, 23.195], ["M9", 141.223, 25.195], ["M9", 141.223, 27.195], ["M9", 141.223, 29.195], ["M9", 134.973, 17.195], ["M9", 134.973, 19.195], ["M9", 134.973, 21.195], ["M9", 134.973, 23.195], ["M9", 134.973, 25.195], ["M9", 134.973, 27.195], ["M9", 134.973, 29.195], ["M9", 122.473, 67.195], ["M9", 122.473, 69.195], ["M9", 122.473, 71.195], ["M9", 122.473, 73.195], ["M9", 122.473, 75.195], ["M9", 122.473, 77.195], ["M9", 122.473, 79.195], ["M9", 116.223, 67.195], ["M9", 116.223, 69.195], ["M9", 116.223, 71.195], ["M9", 116.223, 73.195], ["M9", 116.223, 75.195], ["M9", 116.223, 77.195], ["M9", 116.223, 79.195], ["M9", 109.973, 67.195], ["M9", 109.973, 69.195], ["M9", 109.973, 71.195], ["M9", 109.973, 73.195], ["M9", 109.973, 75.195], ["M9", 109.973, 77.195], ["M9", 109.973, 79.195], ["M9", 97.473, 17.195], ["M9", 97.473, 19.195], ["M9", 97.473, 21.195], ["M9", 97.473, 23.195], ["M9", 97.473, 25.195], ["M9", 97.473, 27.195], ["M9", 97.473, 29.195], ["M9", 91.223, 17.195], ["M9", 91.223, 19.195], ["M9", 91.223, 21.195], ["M9", 91.223, 23.195], ["M9", 91.223, 25.195], ["M9", 91.223, 27.195], ["M9", 91.223, 29.195], ["M9", 84.973, 17.195], ["M9", 84.973, 19.195], ["M9", 84.973, 21.195], ["M9", 84.973, 23.195], ["M9", 84.973, 25.195], ["M9", 84.973, 27.195], ["M9", 84.973, 29.195], ["M9", 72.473, 67.195], ["M9", 72.473, 69.195], ["M9", 72.473, 71.195], ["M9", 72.473, 73.195], ["M9", 72.473, 75.195], ["M9", 72.473, 77.195], ["M9", 72.473, 79.195], ["M9", 66.223, 67.195], ["M9", 66.223, 69.195], ["M9", 66.223, 71.195], ["M9", 66.223, 73.195], ["M9", 66.223, 75.195], ["M9", 66.223, 77.195], ["M9", 66.223, 79.195], ["M9", 59.973, 67.195], ["M9", 59.973, 69.195], ["M9", 59.973, 71.195], ["M9", 59.973, 73.195], ["M9", 59.973, 75.195], ["M9", 59.973, 77.195], ["M9", 59.973, 79.195], ["M9", 47.473, 17.195], ["M9", 47.473, 19.195], ["M9", 47.473, 21.195], ["M9", 47.473, 23.195], ["M9", 47.473, 25.195], ["M9", 47.473, 27.195], ["M9", 47.473, 29.195], ["M9", 41.223, 17.195], ["M9", 41.223, 19.195], ["M9", 41.223, 21.195], ["M9", 41.223, 23.195], ["M9", 41.223, 25.195], ["M9", 41.223, 27.195], ["M9", 41.223, 29.195], ["M9", 34.973, 17.195], ["M9", 34.973, 19.195], ["M9", 34.973, 21.195], ["M9", 34.973, 23.195], ["M9", 34.973, 25.195], ["M9", 34.973, 27.195], ["M9", 34.973, 29.195]]
