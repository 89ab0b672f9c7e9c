# Kaduna-RFC implementation: what both speed grades judge alike
# signoff/rfc.toml (1.125 GHz) and signoff/rfc_1250.toml (1.25 GHz) include this file beside their locked
# limits, so that both judge the same RTL, bench, netlist, final layout, exceptions and feed points.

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

# The tester drives and strobes every data pin on SCLK in shift mode, and changes an input 100 ps to 2000 ps
# after the mean SCLK arrival
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.1, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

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

# The same pin in the shift mode, where scan_en is free and capture is timed
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst.u_sync_clk.stage1_q", "u_rst.u_sync_clk.stage2_q", "u_rst.u_sync_div*.stage*_q"]
modes = ["shift"]
reason = "outside pin, asynchronous in scan mode too, reaching only the reset synchronizers, whose output scan_mode masks from every other register"

# Supply feed points, generated by scripts/feed_points.py from the placed DEF: do not edit by hand
# Bumps are 16 um pads 50 um apart for each rail, in two rows over the strip, and each M9
# strap under a pad is fed at points 2 um apart along it.
[power]
sources.VDD = [
    ["M9", 6.848, 16.250], ["M9", 6.848, 18.250], ["M9", 6.848, 20.250], ["M9", 6.848, 22.250], ["M9", 6.848, 24.250], ["M9", 6.848, 26.250], ["M9", 6.848, 28.250],
    ["M9", 13.098, 16.250], ["M9", 13.098, 18.250], ["M9", 13.098, 20.250], ["M9", 13.098, 22.250], ["M9", 13.098, 24.250], ["M9", 13.098, 26.250], ["M9", 13.098, 28.250],
    ["M9", 19.348, 16.250], ["M9", 19.348, 18.250], ["M9", 19.348, 20.250], ["M9", 19.348, 22.250], ["M9", 19.348, 24.250], ["M9", 19.348, 26.250], ["M9", 19.348, 28.250],
    ["M9", 56.848, 16.250], ["M9", 56.848, 18.250], ["M9", 56.848, 20.250], ["M9", 56.848, 22.250], ["M9", 56.848, 24.250], ["M9", 56.848, 26.250], ["M9", 56.848, 28.250],
    ["M9", 63.098, 16.250], ["M9", 63.098, 18.250], ["M9", 63.098, 20.250], ["M9", 63.098, 22.250], ["M9", 63.098, 24.250], ["M9", 63.098, 26.250], ["M9", 63.098, 28.250],
    ["M9", 69.348, 16.250], ["M9", 69.348, 18.250], ["M9", 69.348, 20.250], ["M9", 69.348, 22.250], ["M9", 69.348, 24.250], ["M9", 69.348, 26.250], ["M9", 69.348, 28.250],
    ["M9", 106.848, 16.250], ["M9", 106.848, 18.250], ["M9", 106.848, 20.250], ["M9", 106.848, 22.250], ["M9", 106.848, 24.250], ["M9", 106.848, 26.250], ["M9", 106.848, 28.250],
    ["M9", 113.098, 16.250], ["M9", 113.098, 18.250], ["M9", 113.098, 20.250], ["M9", 113.098, 22.250], ["M9", 113.098, 24.250], ["M9", 113.098, 26.250], ["M9", 113.098, 28.250],
    ["M9", 119.348, 16.250], ["M9", 119.348, 18.250], ["M9", 119.348, 20.250], ["M9", 119.348, 22.250], ["M9", 119.348, 24.250], ["M9", 119.348, 26.250], ["M9", 119.348, 28.250],
    ["M9", 156.848, 16.250], ["M9", 156.848, 18.250], ["M9", 156.848, 20.250], ["M9", 156.848, 22.250], ["M9", 156.848, 24.250], ["M9", 156.848, 26.250], ["M9", 156.848, 28.250],
    ["M9", 163.098, 16.250], ["M9", 163.098, 18.250], ["M9", 163.098, 20.250], ["M9", 163.098, 22.250], ["M9", 163.098, 24.250], ["M9", 163.098, 26.250], ["M9", 163.098, 28.250],
    ["M9", 169.348, 16.250], ["M9", 169.348, 18.250], ["M9", 169.348, 20.250], ["M9", 169.348, 22.250], ["M9", 169.348, 24.250], ["M9", 169.348, 26.250], ["M9", 169.348, 28.250],
    ["M9", 206.848, 16.250], ["M9", 206.848, 18.250], ["M9", 206.848, 20.250], ["M9", 206.848, 22.250], ["M9", 206.848, 24.250], ["M9", 206.848, 26.250], ["M9", 206.848, 28.250],
    ["M9", 213.098, 16.250], ["M9", 213.098, 18.250], ["M9", 213.098, 20.250], ["M9", 213.098, 22.250], ["M9", 213.098, 24.250], ["M9", 213.098, 26.250], ["M9", 213.098, 28.250],
    ["M9", 219.348, 16.250], ["M9", 219.348, 18.250], ["M9", 219.348, 20.250], ["M9", 219.348, 22.250], ["M9", 219.348, 24.250], ["M9", 219.348, 26.250], ["M9", 219.348, 28.250],
    ["M9", 256.848, 16.250], ["M9", 256.848, 18.250], ["M9", 256.848, 20.250], ["M9", 256.848, 22.250], ["M9", 256.848, 24.250], ["M9", 256.848, 26.250], ["M9", 256.848, 28.250],
    ["M9", 263.098, 16.250], ["M9", 263.098, 18.250], ["M9", 263.098, 20.250], ["M9", 263.098, 22.250], ["M9", 263.098, 24.250], ["M9", 263.098, 26.250], ["M9", 263.098, 28.250],
    ["M9", 269.348, 16.250], ["M9", 269.348, 18.250], ["M9", 269.348, 20.250], ["M9", 269.348, 22.250], ["M9", 269.348, 24.250], ["M9", 269.348, 26.250], ["M9", 269.348, 28.250],
    ["M9", 306.848, 16.250], ["M9", 306.848, 18.250], ["M9", 306.848, 20.250], ["M9", 306.848, 22.250], ["M9", 306.848, 24.250], ["M9", 306.848, 26.250], ["M9", 306.848, 28.250],
    ["M9", 313.098, 16.250], ["M9", 313.098, 18.250], ["M9", 313.098, 20.250], ["M9", 313.098, 22.250], ["M9", 313.098, 24.250], ["M9", 313.098, 26.250], ["M9", 313.098, 28.250],
    ["M9", 319.348, 16.250], ["M9", 319.348, 18.250], ["M9", 319.348, 20.250], ["M9", 319.348, 22.250], ["M9", 319.348, 24.250], ["M9", 319.348, 26.250], ["M9", 319.348, 28.250],
    ["M9", 356.848, 16.250], ["M9", 356.848, 18.250], ["M9", 356.848, 20.250], ["M9", 356.848, 22.250], ["M9", 356.848, 24.250], ["M9", 356.848, 26.250], ["M9", 356.848, 28.250],
    ["M9", 363.098, 16.250], ["M9", 363.098, 18.250], ["M9", 363.098, 20.250], ["M9", 363.098, 22.250], ["M9", 363.098, 24.250], ["M9", 363.098, 26.250], ["M9", 363.098, 28.250],
    ["M9", 369.348, 16.250], ["M9", 369.348, 18.250], ["M9", 369.348, 20.250], ["M9", 369.348, 22.250], ["M9", 369.348, 24.250], ["M9", 369.348, 26.250], ["M9", 369.348, 28.250],
    ["M9", 406.848, 16.250], ["M9", 406.848, 18.250], ["M9", 406.848, 20.250], ["M9", 406.848, 22.250], ["M9", 406.848, 24.250], ["M9", 406.848, 26.250], ["M9", 406.848, 28.250],
    ["M9", 413.098, 16.250], ["M9", 413.098, 18.250], ["M9", 413.098, 20.250], ["M9", 413.098, 22.250], ["M9", 413.098, 24.250], ["M9", 413.098, 26.250], ["M9", 413.098, 28.250],
    ["M9", 419.348, 16.250], ["M9", 419.348, 18.250], ["M9", 419.348, 20.250], ["M9", 419.348, 22.250], ["M9", 419.348, 24.250], ["M9", 419.348, 26.250], ["M9", 419.348, 28.250],
    ["M9", 456.848, 16.250], ["M9", 456.848, 18.250], ["M9", 456.848, 20.250], ["M9", 456.848, 22.250], ["M9", 456.848, 24.250], ["M9", 456.848, 26.250], ["M9", 456.848, 28.250],
    ["M9", 463.098, 16.250], ["M9", 463.098, 18.250], ["M9", 463.098, 20.250], ["M9", 463.098, 22.250], ["M9", 463.098, 24.250], ["M9", 463.098, 26.250], ["M9", 463.098, 28.250],
    ["M9", 469.348, 16.250], ["M9", 469.348, 18.250], ["M9", 469.348, 20.250], ["M9", 469.348, 22.250], ["M9", 469.348, 24.250], ["M9", 469.348, 26.250], ["M9", 469.348, 28.250],
    ["M9", 506.848, 16.250], ["M9", 506.848, 18.250], ["M9", 506.848, 20.250], ["M9", 506.848, 22.250], ["M9", 506.848, 24.250], ["M9", 506.848, 26.250], ["M9", 506.848, 28.250],
    ["M9", 513.098, 16.250], ["M9", 513.098, 18.250], ["M9", 513.098, 20.250], ["M9", 513.098, 22.250], ["M9", 513.098, 24.250], ["M9", 513.098, 26.250], ["M9", 513.098, 28.250],
    ["M9", 519.348, 16.250], ["M9", 519.348, 18.250], ["M9", 519.348, 20.250], ["M9", 519.348, 22.250], ["M9", 519.348, 24.250], ["M9", 519.348, 26.250], ["M9", 519.348, 28.250],
    ["M9", 556.848, 16.250], ["M9", 556.848, 18.250], ["M9", 556.848, 20.250], ["M9", 556.848, 22.250], ["M9", 556.848, 24.250], ["M9", 556.848, 26.250], ["M9", 556.848, 28.250],
    ["M9", 563.098, 16.250], ["M9", 563.098, 18.250], ["M9", 563.098, 20.250], ["M9", 563.098, 22.250], ["M9", 563.098, 24.250], ["M9", 563.098, 26.250], ["M9", 563.098, 28.250],
    ["M9", 31.848, 66.250], ["M9", 31.848, 68.250], ["M9", 31.848, 70.250], ["M9", 31.848, 72.250], ["M9", 31.848, 74.250], ["M9", 31.848, 76.250], ["M9", 31.848, 78.250],
    ["M9", 38.098, 66.250], ["M9", 38.098, 68.250], ["M9", 38.098, 70.250], ["M9", 38.098, 72.250], ["M9", 38.098, 74.250], ["M9", 38.098, 76.250], ["M9", 38.098, 78.250],
    ["M9", 44.348, 66.250], ["M9", 44.348, 68.250], ["M9", 44.348, 70.250], ["M9", 44.348, 72.250], ["M9", 44.348, 74.250], ["M9", 44.348, 76.250], ["M9", 44.348, 78.250],
    ["M9", 81.848, 66.250], ["M9", 81.848, 68.250], ["M9", 81.848, 70.250], ["M9", 81.848, 72.250], ["M9", 81.848, 74.250], ["M9", 81.848, 76.250], ["M9", 81.848, 78.250],
    ["M9", 88.098, 66.250], ["M9", 88.098, 68.250], ["M9", 88.098, 70.250], ["M9", 88.098, 72.250], ["M9", 88.098, 74.250], ["M9", 88.098, 76.250], ["M9", 88.098, 78.250],
    ["M9", 94.348, 66.250], ["M9", 94.348, 68.250], ["M9", 94.348, 70.250], ["M9", 94.348, 72.250], ["M9", 94.348, 74.250], ["M9", 94.348, 76.250], ["M9", 94.348, 78.250],
    ["M9", 131.848, 66.250], ["M9", 131.848, 68.250], ["M9", 131.848, 70.250], ["M9", 131.848, 72.250], ["M9", 131.848, 74.250], ["M9", 131.848, 76.250], ["M9", 131.848, 78.250],
    ["M9", 138.098, 66.250], ["M9", 138.098, 68.250], ["M9", 138.098, 70.250], ["M9", 138.098, 72.250], ["M9", 138.098, 74.250], ["M9", 138.098, 76.250], ["M9", 138.098, 78.250],
    ["M9", 144.348, 66.250], ["M9", 144.348, 68.250], ["M9", 144.348, 70.250], ["M9", 144.348, 72.250], ["M9", 144.348, 74.250], ["M9", 144.348, 76.250], ["M9", 144.348, 78.250],
    ["M9", 181.848, 66.250], ["M9", 181.848, 68.250], ["M9", 181.848, 70.250], ["M9", 181.848, 72.250], ["M9", 181.848, 74.250], ["M9", 181.848, 76.250], ["M9", 181.848, 78.250],
    ["M9", 188.098, 66.250], ["M9", 188.098, 68.250], ["M9", 188.098, 70.250], ["M9", 188.098, 72.250], ["M9", 188.098, 74.250], ["M9", 188.098, 76.250], ["M9", 188.098, 78.250],
    ["M9", 194.348, 66.250], ["M9", 194.348, 68.250], ["M9", 194.348, 70.250], ["M9", 194.348, 72.250], ["M9", 194.348, 74.250], ["M9", 194.348, 76.250], ["M9", 194.348, 78.250],
    ["M9", 231.848, 66.250], ["M9", 231.848, 68.250], ["M9", 231.848, 70.250], ["M9", 231.848, 72.250], ["M9", 231.848, 74.250], ["M9", 231.848, 76.250], ["M9", 231.848, 78.250],
    ["M9", 238.098, 66.250], ["M9", 238.098, 68.250], ["M9", 238.098, 70.250], ["M9", 238.098, 72.250], ["M9", 238.098, 74.250], ["M9", 238.098, 76.250], ["M9", 238.098, 78.250],
    ["M9", 244.348, 66.250], ["M9", 244.348, 68.250], ["M9", 244.348, 70.250], ["M9", 244.348, 72.250], ["M9", 244.348, 74.250], ["M9", 244.348, 76.250], ["M9", 244.348, 78.250],
    ["M9", 281.848, 66.250], ["M9", 281.848, 68.250], ["M9", 281.848, 70.250], ["M9", 281.848, 72.250], ["M9", 281.848, 74.250], ["M9", 281.848, 76.250], ["M9", 281.848, 78.250],
    ["M9", 288.098, 66.250], ["M9", 288.098, 68.250], ["M9", 288.098, 70.250], ["M9", 288.098, 72.250], ["M9", 288.098, 74.250], ["M9", 288.098, 76.250], ["M9", 288.098, 78.250],
    ["M9", 294.348, 66.250], ["M9", 294.348, 68.250], ["M9", 294.348, 70.250], ["M9", 294.348, 72.250], ["M9", 294.348, 74.250], ["M9", 294.348, 76.250], ["M9", 294.348, 78.250],
    ["M9", 331.848, 66.250], ["M9", 331.848, 68.250], ["M9", 331.848, 70.250], ["M9", 331.848, 72.250], ["M9", 331.848, 74.250], ["M9", 331.848, 76.250], ["M9", 331.848, 78.250],
    ["M9", 338.098, 66.250], ["M9", 338.098, 68.250], ["M9", 338.098, 70.250], ["M9", 338.098, 72.250], ["M9", 338.098, 74.250], ["M9", 338.098, 76.250], ["M9", 338.098, 78.250],
    ["M9", 344.348, 66.250], ["M9", 344.348, 68.250], ["M9", 344.348, 70.250], ["M9", 344.348, 72.250], ["M9", 344.348, 74.250], ["M9", 344.348, 76.250], ["M9", 344.348, 78.250],
    ["M9", 381.848, 66.250], ["M9", 381.848, 68.250], ["M9", 381.848, 70.250], ["M9", 381.848, 72.250], ["M9", 381.848, 74.250], ["M9", 381.848, 76.250], ["M9", 381.848, 78.250],
    ["M9", 388.098, 66.250], ["M9", 388.098, 68.250], ["M9", 388.098, 70.250], ["M9", 388.098, 72.250], ["M9", 388.098, 74.250], ["M9", 388.098, 76.250], ["M9", 388.098, 78.250],
    ["M9", 394.348, 66.250], ["M9", 394.348, 68.250], ["M9", 394.348, 70.250], ["M9", 394.348, 72.250], ["M9", 394.348, 74.250], ["M9", 394.348, 76.250], ["M9", 394.348, 78.250],
    ["M9", 431.848, 66.250], ["M9", 431.848, 68.250], ["M9", 431.848, 70.250], ["M9", 431.848, 72.250], ["M9", 431.848, 74.250], ["M9", 431.848, 76.250], ["M9", 431.848, 78.250],
    ["M9", 438.098, 66.250], ["M9", 438.098, 68.250], ["M9", 438.098, 70.250], ["M9", 438.098, 72.250], ["M9", 438.098, 74.250], ["M9", 438.098, 76.250], ["M9", 438.098, 78.250],
    ["M9", 444.348, 66.250], ["M9", 444.348, 68.250], ["M9", 444.348, 70.250], ["M9", 444.348, 72.250], ["M9", 444.348, 74.250], ["M9", 444.348, 76.250], ["M9", 444.348, 78.250],
    ["M9", 481.848, 66.250], ["M9", 481.848, 68.250], ["M9", 481.848, 70.250], ["M9", 481.848, 72.250], ["M9", 481.848, 74.250], ["M9", 481.848, 76.250], ["M9", 481.848, 78.250],
    ["M9", 488.098, 66.250], ["M9", 488.098, 68.250], ["M9", 488.098, 70.250], ["M9", 488.098, 72.250], ["M9", 488.098, 74.250], ["M9", 488.098, 76.250], ["M9", 488.098, 78.250],
    ["M9", 494.348, 66.250], ["M9", 494.348, 68.250], ["M9", 494.348, 70.250], ["M9", 494.348, 72.250], ["M9", 494.348, 74.250], ["M9", 494.348, 76.250], ["M9", 494.348, 78.250],
    ["M9", 531.848, 66.250], ["M9", 531.848, 68.250], ["M9", 531.848, 70.250], ["M9", 531.848, 72.250], ["M9", 531.848, 74.250], ["M9", 531.848, 76.250], ["M9", 531.848, 78.250],
    ["M9", 538.098, 66.250], ["M9", 538.098, 68.250], ["M9", 538.098, 70.250], ["M9", 538.098, 72.250], ["M9", 538.098, 74.250], ["M9", 538.098, 76.250], ["M9", 538.098, 78.250],
    ["M9", 544.348, 66.250], ["M9", 544.348, 68.250], ["M9", 544.348, 70.250], ["M9", 544.348, 72.250], ["M9", 544.348, 74.250], ["M9", 544.348, 76.250], ["M9", 544.348, 78.250],
]
sources.VSS = [
    ["M9", 34.973, 16.250], ["M9", 34.973, 18.250], ["M9", 34.973, 20.250], ["M9", 34.973, 22.250], ["M9", 34.973, 24.250], ["M9", 34.973, 26.250], ["M9", 34.973, 28.250],
    ["M9", 41.223, 16.250], ["M9", 41.223, 18.250], ["M9", 41.223, 20.250], ["M9", 41.223, 22.250], ["M9", 41.223, 24.250], ["M9", 41.223, 26.250], ["M9", 41.223, 28.250],
    ["M9", 47.473, 16.250], ["M9", 47.473, 18.250], ["M9", 47.473, 20.250], ["M9", 47.473, 22.250], ["M9", 47.473, 24.250], ["M9", 47.473, 26.250], ["M9", 47.473, 28.250],
    ["M9", 84.973, 16.250], ["M9", 84.973, 18.250], ["M9", 84.973, 20.250], ["M9", 84.973, 22.250], ["M9", 84.973, 24.250], ["M9", 84.973, 26.250], ["M9", 84.973, 28.250],
    ["M9", 91.223, 16.250], ["M9", 91.223, 18.250], ["M9", 91.223, 20.250], ["M9", 91.223, 22.250], ["M9", 91.223, 24.250], ["M9", 91.223, 26.250], ["M9", 91.223, 28.250],
    ["M9", 97.473, 16.250], ["M9", 97.473, 18.250], ["M9", 97.473, 20.250], ["M9", 97.473, 22.250], ["M9", 97.473, 24.250], ["M9", 97.473, 26.250], ["M9", 97.473, 28.250],
    ["M9", 134.973, 16.250], ["M9", 134.973, 18.250], ["M9", 134.973, 20.250], ["M9", 134.973, 22.250], ["M9", 134.973, 24.250], ["M9", 134.973, 26.250], ["M9", 134.973, 28.250],
    ["M9", 141.223, 16.250], ["M9", 141.223, 18.250], ["M9", 141.223, 20.250], ["M9", 141.223, 22.250], ["M9", 141.223, 24.250], ["M9", 141.223, 26.250], ["M9", 141.223, 28.250],
    ["M9", 147.473, 16.250], ["M9", 147.473, 18.250], ["M9", 147.473, 20.250], ["M9", 147.473, 22.250], ["M9", 147.473, 24.250], ["M9", 147.473, 26.250], ["M9", 147.473, 28.250],
    ["M9", 184.973, 16.250], ["M9", 184.973, 18.250], ["M9", 184.973, 20.250], ["M9", 184.973, 22.250], ["M9", 184.973, 24.250], ["M9", 184.973, 26.250], ["M9", 184.973, 28.250],
    ["M9", 191.223, 16.250], ["M9", 191.223, 18.250], ["M9", 191.223, 20.250], ["M9", 191.223, 22.250], ["M9", 191.223, 24.250], ["M9", 191.223, 26.250], ["M9", 191.223, 28.250],
    ["M9", 197.473, 16.250], ["M9", 197.473, 18.250], ["M9", 197.473, 20.250], ["M9", 197.473, 22.250], ["M9", 197.473, 24.250], ["M9", 197.473, 26.250], ["M9", 197.473, 28.250],
    ["M9", 234.973, 16.250], ["M9", 234.973, 18.250], ["M9", 234.973, 20.250], ["M9", 234.973, 22.250], ["M9", 234.973, 24.250], ["M9", 234.973, 26.250], ["M9", 234.973, 28.250],
    ["M9", 241.223, 16.250], ["M9", 241.223, 18.250], ["M9", 241.223, 20.250], ["M9", 241.223, 22.250], ["M9", 241.223, 24.250], ["M9", 241.223, 26.250], ["M9", 241.223, 28.250],
    ["M9", 247.473, 16.250], ["M9", 247.473, 18.250], ["M9", 247.473, 20.250], ["M9", 247.473, 22.250], ["M9", 247.473, 24.250], ["M9", 247.473, 26.250], ["M9", 247.473, 28.250],
    ["M9", 284.973, 16.250], ["M9", 284.973, 18.250], ["M9", 284.973, 20.250], ["M9", 284.973, 22.250], ["M9", 284.973, 24.250], ["M9", 284.973, 26.250], ["M9", 284.973, 28.250],
    ["M9", 291.223, 16.250], ["M9", 291.223, 18.250], ["M9", 291.223, 20.250], ["M9", 291.223, 22.250], ["M9", 291.223, 24.250], ["M9", 291.223, 26.250], ["M9", 291.223, 28.250],
    ["M9", 297.473, 16.250], ["M9", 297.473, 18.250], ["M9", 297.473, 20.250], ["M9", 297.473, 22.250], ["M9", 297.473, 24.250], ["M9", 297.473, 26.250], ["M9", 297.473, 28.250],
    ["M9", 334.973, 16.250], ["M9", 334.973, 18.250], ["M9", 334.973, 20.250], ["M9", 334.973, 22.250], ["M9", 334.973, 24.250], ["M9", 334.973, 26.250], ["M9", 334.973, 28.250],
    ["M9", 341.223, 16.250], ["M9", 341.223, 18.250], ["M9", 341.223, 20.250], ["M9", 341.223, 22.250], ["M9", 341.223, 24.250], ["M9", 341.223, 26.250], ["M9", 341.223, 28.250],
    ["M9", 347.473, 16.250], ["M9", 347.473, 18.250], ["M9", 347.473, 20.250], ["M9", 347.473, 22.250], ["M9", 347.473, 24.250], ["M9", 347.473, 26.250], ["M9", 347.473, 28.250],
    ["M9", 384.973, 16.250], ["M9", 384.973, 18.250], ["M9", 384.973, 20.250], ["M9", 384.973, 22.250], ["M9", 384.973, 24.250], ["M9", 384.973, 26.250], ["M9", 384.973, 28.250],
    ["M9", 391.223, 16.250], ["M9", 391.223, 18.250], ["M9", 391.223, 20.250], ["M9", 391.223, 22.250], ["M9", 391.223, 24.250], ["M9", 391.223, 26.250], ["M9", 391.223, 28.250],
    ["M9", 397.473, 16.250], ["M9", 397.473, 18.250], ["M9", 397.473, 20.250], ["M9", 397.473, 22.250], ["M9", 397.473, 24.250], ["M9", 397.473, 26.250], ["M9", 397.473, 28.250],
    ["M9", 434.973, 16.250], ["M9", 434.973, 18.250], ["M9", 434.973, 20.250], ["M9", 434.973, 22.250], ["M9", 434.973, 24.250], ["M9", 434.973, 26.250], ["M9", 434.973, 28.250],
    ["M9", 441.223, 16.250], ["M9", 441.223, 18.250], ["M9", 441.223, 20.250], ["M9", 441.223, 22.250], ["M9", 441.223, 24.250], ["M9", 441.223, 26.250], ["M9", 441.223, 28.250],
    ["M9", 447.473, 16.250], ["M9", 447.473, 18.250], ["M9", 447.473, 20.250], ["M9", 447.473, 22.250], ["M9", 447.473, 24.250], ["M9", 447.473, 26.250], ["M9", 447.473, 28.250],
    ["M9", 484.973, 16.250], ["M9", 484.973, 18.250], ["M9", 484.973, 20.250], ["M9", 484.973, 22.250], ["M9", 484.973, 24.250], ["M9", 484.973, 26.250], ["M9", 484.973, 28.250],
    ["M9", 491.223, 16.250], ["M9", 491.223, 18.250], ["M9", 491.223, 20.250], ["M9", 491.223, 22.250], ["M9", 491.223, 24.250], ["M9", 491.223, 26.250], ["M9", 491.223, 28.250],
    ["M9", 497.473, 16.250], ["M9", 497.473, 18.250], ["M9", 497.473, 20.250], ["M9", 497.473, 22.250], ["M9", 497.473, 24.250], ["M9", 497.473, 26.250], ["M9", 497.473, 28.250],
    ["M9", 534.973, 16.250], ["M9", 534.973, 18.250], ["M9", 534.973, 20.250], ["M9", 534.973, 22.250], ["M9", 534.973, 24.250], ["M9", 534.973, 26.250], ["M9", 534.973, 28.250],
    ["M9", 541.223, 16.250], ["M9", 541.223, 18.250], ["M9", 541.223, 20.250], ["M9", 541.223, 22.250], ["M9", 541.223, 24.250], ["M9", 541.223, 26.250], ["M9", 541.223, 28.250],
    ["M9", 547.473, 16.250], ["M9", 547.473, 18.250], ["M9", 547.473, 20.250], ["M9", 547.473, 22.250], ["M9", 547.473, 24.250], ["M9", 547.473, 26.250], ["M9", 547.473, 28.250],
    ["M9", 59.973, 66.250], ["M9", 59.973, 68.250], ["M9", 59.973, 70.250], ["M9", 59.973, 72.250], ["M9", 59.973, 74.250], ["M9", 59.973, 76.250], ["M9", 59.973, 78.250],
    ["M9", 66.223, 66.250], ["M9", 66.223, 68.250], ["M9", 66.223, 70.250], ["M9", 66.223, 72.250], ["M9", 66.223, 74.250], ["M9", 66.223, 76.250], ["M9", 66.223, 78.250],
    ["M9", 72.473, 66.250], ["M9", 72.473, 68.250], ["M9", 72.473, 70.250], ["M9", 72.473, 72.250], ["M9", 72.473, 74.250], ["M9", 72.473, 76.250], ["M9", 72.473, 78.250],
    ["M9", 109.973, 66.250], ["M9", 109.973, 68.250], ["M9", 109.973, 70.250], ["M9", 109.973, 72.250], ["M9", 109.973, 74.250], ["M9", 109.973, 76.250], ["M9", 109.973, 78.250],
    ["M9", 116.223, 66.250], ["M9", 116.223, 68.250], ["M9", 116.223, 70.250], ["M9", 116.223, 72.250], ["M9", 116.223, 74.250], ["M9", 116.223, 76.250], ["M9", 116.223, 78.250],
    ["M9", 122.473, 66.250], ["M9", 122.473, 68.250], ["M9", 122.473, 70.250], ["M9", 122.473, 72.250], ["M9", 122.473, 74.250], ["M9", 122.473, 76.250], ["M9", 122.473, 78.250],
    ["M9", 159.973, 66.250], ["M9", 159.973, 68.250], ["M9", 159.973, 70.250], ["M9", 159.973, 72.250], ["M9", 159.973, 74.250], ["M9", 159.973, 76.250], ["M9", 159.973, 78.250],
    ["M9", 166.223, 66.250], ["M9", 166.223, 68.250], ["M9", 166.223, 70.250], ["M9", 166.223, 72.250], ["M9", 166.223, 74.250], ["M9", 166.223, 76.250], ["M9", 166.223, 78.250],
    ["M9", 172.473, 66.250], ["M9", 172.473, 68.250], ["M9", 172.473, 70.250], ["M9", 172.473, 72.250], ["M9", 172.473, 74.250], ["M9", 172.473, 76.250], ["M9", 172.473, 78.250],
    ["M9", 209.973, 66.250], ["M9", 209.973, 68.250], ["M9", 209.973, 70.250], ["M9", 209.973, 72.250], ["M9", 209.973, 74.250], ["M9", 209.973, 76.250], ["M9", 209.973, 78.250],
    ["M9", 216.223, 66.250], ["M9", 216.223, 68.250], ["M9", 216.223, 70.250], ["M9", 216.223, 72.250], ["M9", 216.223, 74.250], ["M9", 216.223, 76.250], ["M9", 216.223, 78.250],
    ["M9", 222.473, 66.250], ["M9", 222.473, 68.250], ["M9", 222.473, 70.250], ["M9", 222.473, 72.250], ["M9", 222.473, 74.250], ["M9", 222.473, 76.250], ["M9", 222.473, 78.250],
    ["M9", 259.973, 66.250], ["M9", 259.973, 68.250], ["M9", 259.973, 70.250], ["M9", 259.973, 72.250], ["M9", 259.973, 74.250], ["M9", 259.973, 76.250], ["M9", 259.973, 78.250],
    ["M9", 266.223, 66.250], ["M9", 266.223, 68.250], ["M9", 266.223, 70.250], ["M9", 266.223, 72.250], ["M9", 266.223, 74.250], ["M9", 266.223, 76.250], ["M9", 266.223, 78.250],
    ["M9", 272.473, 66.250], ["M9", 272.473, 68.250], ["M9", 272.473, 70.250], ["M9", 272.473, 72.250], ["M9", 272.473, 74.250], ["M9", 272.473, 76.250], ["M9", 272.473, 78.250],
    ["M9", 309.973, 66.250], ["M9", 309.973, 68.250], ["M9", 309.973, 70.250], ["M9", 309.973, 72.250], ["M9", 309.973, 74.250], ["M9", 309.973, 76.250], ["M9", 309.973, 78.250],
    ["M9", 316.223, 66.250], ["M9", 316.223, 68.250], ["M9", 316.223, 70.250], ["M9", 316.223, 72.250], ["M9", 316.223, 74.250], ["M9", 316.223, 76.250], ["M9", 316.223, 78.250],
    ["M9", 322.473, 66.250], ["M9", 322.473, 68.250], ["M9", 322.473, 70.250], ["M9", 322.473, 72.250], ["M9", 322.473, 74.250], ["M9", 322.473, 76.250], ["M9", 322.473, 78.250],
    ["M9", 359.973, 66.250], ["M9", 359.973, 68.250], ["M9", 359.973, 70.250], ["M9", 359.973, 72.250], ["M9", 359.973, 74.250], ["M9", 359.973, 76.250], ["M9", 359.973, 78.250],
    ["M9", 366.223, 66.250], ["M9", 366.223, 68.250], ["M9", 366.223, 70.250], ["M9", 366.223, 72.250], ["M9", 366.223, 74.250], ["M9", 366.223, 76.250], ["M9", 366.223, 78.250],
    ["M9", 372.473, 66.250], ["M9", 372.473, 68.250], ["M9", 372.473, 70.250], ["M9", 372.473, 72.250], ["M9", 372.473, 74.250], ["M9", 372.473, 76.250], ["M9", 372.473, 78.250],
    ["M9", 409.973, 66.250], ["M9", 409.973, 68.250], ["M9", 409.973, 70.250], ["M9", 409.973, 72.250], ["M9", 409.973, 74.250], ["M9", 409.973, 76.250], ["M9", 409.973, 78.250],
    ["M9", 416.223, 66.250], ["M9", 416.223, 68.250], ["M9", 416.223, 70.250], ["M9", 416.223, 72.250], ["M9", 416.223, 74.250], ["M9", 416.223, 76.250], ["M9", 416.223, 78.250],
    ["M9", 422.473, 66.250], ["M9", 422.473, 68.250], ["M9", 422.473, 70.250], ["M9", 422.473, 72.250], ["M9", 422.473, 74.250], ["M9", 422.473, 76.250], ["M9", 422.473, 78.250],
    ["M9", 459.973, 66.250], ["M9", 459.973, 68.250], ["M9", 459.973, 70.250], ["M9", 459.973, 72.250], ["M9", 459.973, 74.250], ["M9", 459.973, 76.250], ["M9", 459.973, 78.250],
    ["M9", 466.223, 66.250], ["M9", 466.223, 68.250], ["M9", 466.223, 70.250], ["M9", 466.223, 72.250], ["M9", 466.223, 74.250], ["M9", 466.223, 76.250], ["M9", 466.223, 78.250],
    ["M9", 472.473, 66.250], ["M9", 472.473, 68.250], ["M9", 472.473, 70.250], ["M9", 472.473, 72.250], ["M9", 472.473, 74.250], ["M9", 472.473, 76.250], ["M9", 472.473, 78.250],
    ["M9", 509.973, 66.250], ["M9", 509.973, 68.250], ["M9", 509.973, 70.250], ["M9", 509.973, 72.250], ["M9", 509.973, 74.250], ["M9", 509.973, 76.250], ["M9", 509.973, 78.250],
    ["M9", 516.223, 66.250], ["M9", 516.223, 68.250], ["M9", 516.223, 70.250], ["M9", 516.223, 72.250], ["M9", 516.223, 74.250], ["M9", 516.223, 76.250], ["M9", 516.223, 78.250],
    ["M9", 522.473, 66.250], ["M9", 522.473, 68.250], ["M9", 522.473, 70.250], ["M9", 522.473, 72.250], ["M9", 522.473, 74.250], ["M9", 522.473, 76.250], ["M9", 522.473, 78.250],
    ["M9", 559.973, 66.250], ["M9", 559.973, 68.250], ["M9", 559.973, 70.250], ["M9", 559.973, 72.250], ["M9", 559.973, 74.250], ["M9", 559.973, 76.250], ["M9", 559.973, 78.250],
]
# End of the generated feed points
