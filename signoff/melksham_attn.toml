# Melksham-ATTN sign-off configuration, base revision

include = "signoff/melksham_attn.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/melksham_attn/synth/synth.v"
def = "build/melksham_attn/final/final.def"
gds = "build/melksham_attn/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/melksham_attn.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/melksham_attn.shift.sdc"]

# Kit macros with the project's own simulation models
[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "noc_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled only by its domain's two-stage reset synchronizer (u_core_reset_sync, u_noc_reset_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_noc_port.wr_gray_q*", "u_append.rd_gray_q*"]
reason = "Gray-coded NoC FIFO pointers, one bit changing a step, into the two-stage synchronizers u_append.u_write_gray_sync and u_noc_port.u_read_gray_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_append.flush_req_q*", "u_noc_port.flush_ack_q*"]
reason = "flush request and acknowledge, levels held until the other side answers, into the synchronizers u_noc_port.u_flush_request_sync and u_append.u_flush_acknowledge_sync"

# Scan added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains; the RTL ties scan_out low"

# Static IR drop at the workload's power, fed where the chip's bumps meet the M7 straps
[power]
mode = "func"
# Points from scripts/power_sources.py on the routed DEF: bumps 50 um apart on each rail, the rails offset
# by half a pitch, each feeding the M7 straps under its 16 um pad.
sources.VDD = [["M7", 24.424, 26.071], ["M7", 78.424, 26.071], ["M7", 132.424, 26.071], ["M7", 121.624, 26.071], ["M7", 175.624, 26.071], ["M7", 229.624, 26.071], ["M7", 283.624, 26.071], ["M7", 272.824, 26.071], ["M7", 326.824, 26.071], ["M7", 380.824, 26.071], ["M7", 370.024, 26.071], ["M7", 24.424, 76.071], ["M7", 78.424, 76.071], ["M7", 132.424, 76.071], ["M7", 121.624, 76.071], ["M7", 175.624, 76.071], ["M7", 229.624, 76.071], ["M7", 283.624, 76.071], ["M7", 272.824, 76.071], ["M7", 326.824, 76.071], ["M7", 380.824, 76.071], ["M7", 370.024, 76.071], ["M7", 24.424, 126.071], ["M7", 78.424, 126.071], ["M7", 132.424, 126.071], ["M7", 121.624, 126.071], ["M7", 175.624, 126.071], ["M7", 229.624, 126.071], ["M7", 283.624, 126.071], ["M7", 272.824, 126.071], ["M7", 326.824, 126.071], ["M7", 380.824, 126.071], ["M7", 370.024, 126.071], ["M7", 24.424, 176.071], ["M7", 78.424, 176.071], ["M7", 132.424, 176.071], ["M7", 121.624, 176.071], ["M7", 175.624, 176.071], ["M7", 229.624, 176.071], ["M7", 283.624, 176.071], ["M7", 272.824, 176.071], ["M7", 326.824, 176.071], ["M7", 380.824, 176.071], ["M7", 370.024, 176.071], ["M7", 24.424, 226.071], ["M7", 78.424, 226.071], ["M7", 132.424, 226.071], ["M7", 121.624, 226.071], ["M7", 175.624, 226.071], ["M7", 229.624, 226.071], ["M7", 283.624, 226.071], ["M7", 272.824, 226.071], ["M7", 326.824, 226.071], ["M7", 380.824, 226.071], ["M7", 370.024, 226.071], ["M7", 24.424, 276.071], ["M7", 78.424, 276.071], ["M7", 132.424, 276.071], ["M7", 121.624, 276.071], ["M7", 175.624, 276.071], ["M7", 229.624, 276.071], ["M7", 283.624, 276.071], ["M7", 272.824, 276.071], ["M7", 326.824, 276.071], ["M7", 380.824, 276.071], ["M7", 370.024, 276.071]]
sources.VSS = [["M7", 56.080, 51.071], ["M7", 45.280, 51.071], ["M7", 110.080, 51.071], ["M7", 99.280, 51.071], ["M7", 153.280, 51.071], ["M7", 207.280, 51.071], ["M7", 196.480, 51.071], ["M7", 250.480, 51.071], ["M7", 304.480, 51.071], ["M7", 358.480, 51.071], ["M7", 347.680, 51.071], ["M7", 56.080, 101.071], ["M7", 45.280, 101.071], ["M7", 110.080, 101.071], ["M7", 99.280, 101.071], ["M7", 153.280, 101.071], ["M7", 207.280, 101.071], ["M7", 196.480, 101.071], ["M7", 250.480, 101.071], ["M7", 304.480, 101.071], ["M7", 358.480, 101.071], ["M7", 347.680, 101.071], ["M7", 56.080, 151.071], ["M7", 45.280, 151.071], ["M7", 110.080, 151.071], ["M7", 99.280, 151.071], ["M7", 153.280, 151.071], ["M7", 207.280, 151.071], ["M7", 196.480, 151.071], ["M7", 250.480, 151.071], ["M7", 304.480, 151.071], ["M7", 358.480, 151.071], ["M7", 347.680, 151.071], ["M7", 56.080, 201.071], ["M7", 45.280, 201.071], ["M7", 110.080, 201.071], ["M7", 99.280, 201.071], ["M7", 153.280, 201.071], ["M7", 207.280, 201.071], ["M7", 196.480, 201.071], ["M7", 250.480, 201.071], ["M7", 304.480, 201.071], ["M7", 358.480, 201.071], ["M7", 347.680, 201.071], ["M7", 56.080, 251.071], ["M7", 45.280, 251.071], ["M7", 110.080, 251.071], ["M7", 99.280, 251.071], ["M7", 153.280, 251.071], ["M7", 207.280, 251.071], ["M7", 196.480, 251.071], ["M7", 250.480, 251.071], ["M7", 304.480, 251.071], ["M7", 358.480, 251.071], ["M7", 347.680, 251.071]]
