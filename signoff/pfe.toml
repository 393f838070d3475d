# Sign-off configuration of pfe
include = "signoff/pfe.limits.toml"
design = "design.json"
patience = 3
related_clocks = [["clk_core", "clk_csr"]]

[files]
synth = "build/synth/pfe.v"
def = "build/final.def"
gds = "build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfe_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["pfail_req"]
reason = "power-fail request from outside the block, synchronized into clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_csr_n", "rst_fab_n"]
modes = ["func"]
reason = "each raw reset enters only reset synchronizers, in every domain that uses it"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.page_copy", "u_fifo.page_gray", "u_fifo.rd_gray", "u_fifo.read_ready", "u_fifo.wr_gray", "u_fifo.write_ready"]
reason = "egress FIFO: Gray write and read pointers, the Gray count of accepted pages and the reset handshake flags, each through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entry_data", "u_fifo.entry_die", "u_fifo.entry_kind", "u_fifo.entry_last"]
to = ["u_egress.even_data", "u_egress.odd_data", "u_egress.even_die", "u_egress.odd_die", "u_egress.even_kind", "u_egress.odd_kind", "u_egress.odd_last"]
reason = "egress FIFO words, held from their write until the synchronized write pointer lets the read side select them"

[[crossing]]
scheme = "static"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out carries the last flop of a chain, which only the tester reads, in mode shift"

[[allow]]
what = "unread_input"
names = ["csr_araddr[0]", "csr_araddr[1]", "csr_awaddr[0]", "csr_awaddr[1]"]
reason = "registers are word aligned, so the byte address bits are ignored as the interface states"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped and chains stitched after the floorplan"

# Power feed
# The chip is flip-chip with a 50 um bump array in which VDD and VSS alternate
# in both directions, centred on the block. Each bump feeds the M9 straps of
# its net that lie under its 16 um pad, at five points along each strap.
[power]
sources.VDD = [
    ["M9", 18.56, 4.16], ["M9", 18.56, 8.16], ["M9", 18.56, 12.16], ["M9", 18.56, 16.16], ["M9", 18.56, 20.16],
    ["M9", 29.36, 4.16], ["M9", 29.36, 8.16], ["M9", 29.36, 12.16], ["M9", 29.36, 16.16], ["M9", 29.36, 20.16],
    ["M9", 126.56, 4.16], ["M9", 126.56, 8.16], ["M9", 126.56, 12.16], ["M9", 126.56, 16.16], ["M9", 126.56, 20.16],
    ["M9", 223.76, 4.16], ["M9", 223.76, 8.16], ["M9", 223.76, 12.16], ["M9", 223.76, 16.16], ["M9", 223.76, 20.16],
    ["M9", 320.96, 4.16], ["M9", 320.96, 8.16], ["M9", 320.96, 12.16], ["M9", 320.96, 16.16], ["M9", 320.96, 20.16],
    ["M9", 72.56, 54.16], ["M9", 72.56, 58.16], ["M9", 72.56, 62.16], ["M9", 72.56, 66.16], ["M9", 72.56, 70.16],
    ["M9", 169.76, 54.16], ["M9", 169.76, 58.16], ["M9", 169.76, 62.16], ["M9", 169.76, 66.16], ["M9", 169.76, 70.16],
    ["M9", 180.56, 54.16], ["M9", 180.56, 58.16], ["M9", 180.56, 62.16], ["M9", 180.56, 66.16], ["M9", 180.56, 70.16],
    ["M9", 277.76, 54.16], ["M9", 277.76, 58.16], ["M9", 277.76, 62.16], ["M9", 277.76, 66.16], ["M9", 277.76, 70.16],
    ["M9", 18.56, 104.16], ["M9", 18.56, 108.16], ["M9", 18.56, 112.16], ["M9", 18.56, 116.16], ["M9", 18.56, 120.16],
    ["M9", 29.36, 104.16], ["M9", 29.36, 108.16], ["M9", 29.36, 112.16], ["M9", 29.36, 116.16], ["M9", 29.36, 120.16],
    ["M9", 126.56, 104.16], ["M9", 126.56, 108.16], ["M9", 126.56, 112.16], ["M9", 126.56, 116.16], ["M9", 126.56, 120.16],
    ["M9", 223.76, 104.16], ["M9", 223.76, 108.16], ["M9", 223.76, 112.16], ["M9", 223.76, 116.16], ["M9", 223.76, 120.16],
    ["M9", 320.96, 104.16], ["M9", 320.96, 108.16], ["M9", 320.96, 112.16], ["M9", 320.96, 116.16], ["M9", 320.96, 120.16],
    ["M9", 72.56, 154.16], ["M9", 72.56, 158.16], ["M9", 72.56, 162.16], ["M9", 72.56, 166.16], ["M9", 72.56, 170.16],
    ["M9", 169.76, 154.16], ["M9", 169.76, 158.16], ["M9", 169.76, 162.16], ["M9", 169.76, 166.16], ["M9", 169.76, 170.16],
    ["M9", 180.56, 154.16], ["M9", 180.56, 158.16], ["M9", 180.56, 162.16], ["M9", 180.56, 166.16], ["M9", 180.56, 170.16],
    ["M9", 277.76, 154.16], ["M9", 277.76, 158.16], ["M9", 277.76, 162.16], ["M9", 277.76, 166.16], ["M9", 277.76, 170.16],
    ["M9", 18.56, 204.16], ["M9", 18.56, 208.16], ["M9", 18.56, 212.16], ["M9", 18.56, 216.16], ["M9", 18.56, 220.16],
    ["M9", 29.36, 204.16], ["M9", 29.36, 208.16], ["M9", 29.36, 212.16], ["M9", 29.36, 216.16], ["M9", 29.36, 220.16],
    ["M9", 126.56, 204.16], ["M9", 126.56, 208.16], ["M9", 126.56, 212.16], ["M9", 126.56, 216.16], ["M9", 126.56, 220.16],
    ["M9", 223.76, 204.16], ["M9", 223.76, 208.16], ["M9", 223.76, 212.16], ["M9", 223.76, 216.16], ["M9", 223.76, 220.16],
    ["M9", 320.96, 204.16], ["M9", 320.96, 208.16], ["M9", 320.96, 212.16], ["M9", 320.96, 216.16], ["M9", 320.96, 220.16],
    ["M9", 72.56, 254.16], ["M9", 72.56, 258.16], ["M9", 72.56, 262.16], ["M9", 72.56, 266.16], ["M9", 72.56, 270.16],
    ["M9", 169.76, 254.16], ["M9", 169.76, 258.16], ["M9", 169.76, 262.16], ["M9", 169.76, 266.16], ["M9", 169.76, 270.16],
    ["M9", 180.56, 254.16], ["M9", 180.56, 258.16], ["M9", 180.56, 262.16], ["M9", 180.56, 266.16], ["M9", 180.56, 270.16],
    ["M9", 277.76, 254.16], ["M9", 277.76, 258.16], ["M9", 277.76, 262.16], ["M9", 277.76, 266.16], ["M9", 277.76, 270.16],
]
sources.VSS = [
    ["M9", 68.96, 4.16], ["M9", 68.96, 8.16], ["M9", 68.96, 12.16], ["M9", 68.96, 16.16], ["M9", 68.96, 20.16],
    ["M9", 79.76, 4.16], ["M9", 79.76, 8.16], ["M9", 79.76, 12.16], ["M9", 79.76, 16.16], ["M9", 79.76, 20.16],
    ["M9", 176.96, 4.16], ["M9", 176.96, 8.16], ["M9", 176.96, 12.16], ["M9", 176.96, 16.16], ["M9", 176.96, 20.16],
    ["M9", 274.16, 4.16], ["M9", 274.16, 8.16], ["M9", 274.16, 12.16], ["M9", 274.16, 16.16], ["M9", 274.16, 20.16],
    ["M9", 25.76, 54.16], ["M9", 25.76, 58.16], ["M9", 25.76, 62.16], ["M9", 25.76, 66.16], ["M9", 25.76, 70.16],
    ["M9", 122.96, 54.16], ["M9", 122.96, 58.16], ["M9", 122.96, 62.16], ["M9", 122.96, 66.16], ["M9", 122.96, 70.16],
    ["M9", 220.16, 54.16], ["M9", 220.16, 58.16], ["M9", 220.16, 62.16], ["M9", 220.16, 66.16], ["M9", 220.16, 70.16],
    ["M9", 230.96, 54.16], ["M9", 230.96, 58.16], ["M9", 230.96, 62.16], ["M9", 230.96, 66.16], ["M9", 230.96, 70.16],
    ["M9", 317.36, 54.16], ["M9", 317.36, 58.16], ["M9", 317.36, 62.16], ["M9", 317.36, 66.16], ["M9", 317.36, 70.16],
    ["M9", 328.16, 54.16], ["M9", 328.16, 58.16], ["M9", 328.16, 62.16], ["M9", 328.16, 66.16], ["M9", 328.16, 70.16],
    ["M9", 68.96, 104.16], ["M9", 68.96, 108.16], ["M9", 68.96, 112.16], ["M9", 68.96, 116.16], ["M9", 68.96, 120.16],
    ["M9", 79.76, 104.16], ["M9", 79.76, 108.16], ["M9", 79.76, 112.16], ["M9", 79.76, 116.16], ["M9", 79.76, 120.16],
    ["M9", 176.96, 104.16], ["M9", 176.96, 108.16], ["M9", 176.96, 112.16], ["M9", 176.96, 116.16], ["M9", 176.96, 120.16],
    ["M9", 274.16, 104.16], ["M9", 274.16, 108.16], ["M9", 274.16, 112.16], ["M9", 274.16, 116.16], ["M9", 274.16, 120.16],
    ["M9", 25.76, 154.16], ["M9", 25.76, 158.16], ["M9", 25.76, 162.16], ["M9", 25.76, 166.16], ["M9", 25.76, 170.16],
    ["M9", 122.96, 154.16], ["M9", 122.96, 158.16], ["M9", 122.96, 162.16], ["M9", 122.96, 166.16], ["M9", 122.96, 170.16],
    ["M9", 220.16, 154.16], ["M9", 220.16, 158.16], ["M9", 220.16, 162.16], ["M9", 220.16, 166.16], ["M9", 220.16, 170.16],
    ["M9", 230.96, 154.16], ["M9", 230.96, 158.16], ["M9", 230.96, 162.16], ["M9", 230.96, 166.16], ["M9", 230.96, 170.16],
    ["M9", 317.36, 154.16], ["M9", 317.36, 158.16], ["M9", 317.36, 162.16], ["M9", 317.36, 166.16], ["M9", 317.36, 170.16],
    ["M9", 328.16, 154.16], ["M9", 328.16, 158.16], ["M9", 328.16, 162.16], ["M9", 328.16, 166.16], ["M9", 328.16, 170.16],
    ["M9", 68.96, 204.16], ["M9", 68.96, 208.16], ["M9", 68.96, 212.16], ["M9", 68.96, 216.16], ["M9", 68.96, 220.16],
    ["M9", 79.76, 204.16], ["M9", 79.76, 208.16], ["M9", 79.76, 212.16], ["M9", 79.76, 216.16], ["M9", 79.76, 220.16],
    ["M9", 176.96, 204.16], ["M9", 176.96, 208.16], ["M9", 176.96, 212.16], ["M9", 176.96, 216.16], ["M9", 176.96, 220.16],
    ["M9", 274.16, 204.16], ["M9", 274.16, 208.16], ["M9", 274.16, 212.16], ["M9", 274.16, 216.16], ["M9", 274.16, 220.16],
    ["M9", 25.76, 254.16], ["M9", 25.76, 258.16], ["M9", 25.76, 262.16], ["M9", 25.76, 266.16], ["M9", 25.76, 270.16],
    ["M9", 122.96, 254.16], ["M9", 122.96, 258.16], ["M9", 122.96, 262.16], ["M9", 122.96, 266.16], ["M9", 122.96, 270.16],
    ["M9", 220.16, 254.16], ["M9", 220.16, 258.16], ["M9", 220.16, 262.16], ["M9", 220.16, 266.16], ["M9", 220.16, 270.16],
    ["M9", 230.96, 254.16], ["M9", 230.96, 258.16], ["M9", 230.96, 262.16], ["M9", 230.96, 266.16], ["M9", 230.96, 270.16],
    ["M9", 317.36, 254.16], ["M9", 317.36, 258.16], ["M9", 317.36, 262.16], ["M9", 317.36, 266.16], ["M9", 317.36, 270.16],
    ["M9", 328.16, 254.16], ["M9", 328.16, 258.16], ["M9", 328.16, 262.16], ["M9", 328.16, 266.16], ["M9", 328.16, 270.16],
]
