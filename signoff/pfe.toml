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
# scripts/power_sources.py writes the points from the floorplan's DEF.
[power]
# Feed points written by scripts/power_sources.py from the floorplan's M9 straps
sources.VDD = [
    ["M9", 17.66, 4.16], ["M9", 17.66, 8.16], ["M9", 17.66, 12.16], ["M9", 17.66, 16.16], ["M9", 17.66, 20.16],
    ["M9", 23.06, 4.16], ["M9", 23.06, 8.16], ["M9", 23.06, 12.16], ["M9", 23.06, 16.16], ["M9", 23.06, 20.16],
    ["M9", 28.46, 4.16], ["M9", 28.46, 8.16], ["M9", 28.46, 12.16], ["M9", 28.46, 16.16], ["M9", 28.46, 20.16],
    ["M9", 120.26, 4.16], ["M9", 120.26, 8.16], ["M9", 120.26, 12.16], ["M9", 120.26, 16.16], ["M9", 120.26, 20.16],
    ["M9", 125.66, 4.16], ["M9", 125.66, 8.16], ["M9", 125.66, 12.16], ["M9", 125.66, 16.16], ["M9", 125.66, 20.16],
    ["M9", 131.06, 4.16], ["M9", 131.06, 8.16], ["M9", 131.06, 12.16], ["M9", 131.06, 16.16], ["M9", 131.06, 20.16],
    ["M9", 217.46, 4.16], ["M9", 217.46, 8.16], ["M9", 217.46, 12.16], ["M9", 217.46, 16.16], ["M9", 217.46, 20.16],
    ["M9", 222.86, 4.16], ["M9", 222.86, 8.16], ["M9", 222.86, 12.16], ["M9", 222.86, 16.16], ["M9", 222.86, 20.16],
    ["M9", 228.26, 4.16], ["M9", 228.26, 8.16], ["M9", 228.26, 12.16], ["M9", 228.26, 16.16], ["M9", 228.26, 20.16],
    ["M9", 320.06, 4.16], ["M9", 320.06, 8.16], ["M9", 320.06, 12.16], ["M9", 320.06, 16.16], ["M9", 320.06, 20.16],
    ["M9", 325.46, 4.16], ["M9", 325.46, 8.16], ["M9", 325.46, 12.16], ["M9", 325.46, 16.16], ["M9", 325.46, 20.16],
    ["M9", 330.86, 4.16], ["M9", 330.86, 8.16], ["M9", 330.86, 12.16], ["M9", 330.86, 16.16], ["M9", 330.86, 20.16],
    ["M9", 71.66, 54.16], ["M9", 71.66, 58.16], ["M9", 71.66, 62.16], ["M9", 71.66, 66.16], ["M9", 71.66, 70.16],
    ["M9", 77.06, 54.16], ["M9", 77.06, 58.16], ["M9", 77.06, 62.16], ["M9", 77.06, 66.16], ["M9", 77.06, 70.16],
    ["M9", 168.86, 54.16], ["M9", 168.86, 58.16], ["M9", 168.86, 62.16], ["M9", 168.86, 66.16], ["M9", 168.86, 70.16],
    ["M9", 174.26, 54.16], ["M9", 174.26, 58.16], ["M9", 174.26, 62.16], ["M9", 174.26, 66.16], ["M9", 174.26, 70.16],
    ["M9", 179.66, 54.16], ["M9", 179.66, 58.16], ["M9", 179.66, 62.16], ["M9", 179.66, 66.16], ["M9", 179.66, 70.16],
    ["M9", 271.46, 54.16], ["M9", 271.46, 58.16], ["M9", 271.46, 62.16], ["M9", 271.46, 66.16], ["M9", 271.46, 70.16],
    ["M9", 276.86, 54.16], ["M9", 276.86, 58.16], ["M9", 276.86, 62.16], ["M9", 276.86, 66.16], ["M9", 276.86, 70.16],
    ["M9", 17.66, 104.16], ["M9", 17.66, 108.16], ["M9", 17.66, 112.16], ["M9", 17.66, 116.16], ["M9", 17.66, 120.16],
    ["M9", 23.06, 104.16], ["M9", 23.06, 108.16], ["M9", 23.06, 112.16], ["M9", 23.06, 116.16], ["M9", 23.06, 120.16],
    ["M9", 28.46, 104.16], ["M9", 28.46, 108.16], ["M9", 28.46, 112.16], ["M9", 28.46, 116.16], ["M9", 28.46, 120.16],
    ["M9", 120.26, 104.16], ["M9", 120.26, 108.16], ["M9", 120.26, 112.16], ["M9", 120.26, 116.16], ["M9", 120.26, 120.16],
    ["M9", 125.66, 104.16], ["M9", 125.66, 108.16], ["M9", 125.66, 112.16], ["M9", 125.66, 116.16], ["M9", 125.66, 120.16],
    ["M9", 131.06, 104.16], ["M9", 131.06, 108.16], ["M9", 131.06, 112.16], ["M9", 131.06, 116.16], ["M9", 131.06, 120.16],
    ["M9", 217.46, 104.16], ["M9", 217.46, 108.16], ["M9", 217.46, 112.16], ["M9", 217.46, 116.16], ["M9", 217.46, 120.16],
    ["M9", 222.86, 104.16], ["M9", 222.86, 108.16], ["M9", 222.86, 112.16], ["M9", 222.86, 116.16], ["M9", 222.86, 120.16],
    ["M9", 228.26, 104.16], ["M9", 228.26, 108.16], ["M9", 228.26, 112.16], ["M9", 228.26, 116.16], ["M9", 228.26, 120.16],
    ["M9", 320.06, 104.16], ["M9", 320.06, 108.16], ["M9", 320.06, 112.16], ["M9", 320.06, 116.16], ["M9", 320.06, 120.16],
    ["M9", 325.46, 104.16], ["M9", 325.46, 108.16], ["M9", 325.46, 112.16], ["M9", 325.46, 116.16], ["M9", 325.46, 120.16],
    ["M9", 330.86, 104.16], ["M9", 330.86, 108.16], ["M9", 330.86, 112.16], ["M9", 330.86, 116.16], ["M9", 330.86, 120.16],
    ["M9", 71.66, 154.16], ["M9", 71.66, 158.16], ["M9", 71.66, 162.16], ["M9", 71.66, 166.16], ["M9", 71.66, 170.16],
    ["M9", 77.06, 154.16], ["M9", 77.06, 158.16], ["M9", 77.06, 162.16], ["M9", 77.06, 166.16], ["M9", 77.06, 170.16],
    ["M9", 168.86, 154.16], ["M9", 168.86, 158.16], ["M9", 168.86, 162.16], ["M9", 168.86, 166.16], ["M9", 168.86, 170.16],
    ["M9", 174.26, 154.16], ["M9", 174.26, 158.16], ["M9", 174.26, 162.16], ["M9", 174.26, 166.16], ["M9", 174.26, 170.16],
    ["M9", 179.66, 154.16], ["M9", 179.66, 158.16], ["M9", 179.66, 162.16], ["M9", 179.66, 166.16], ["M9", 179.66, 170.16],
    ["M9", 271.46, 154.16], ["M9", 271.46, 158.16], ["M9", 271.46, 162.16], ["M9", 271.46, 166.16], ["M9", 271.46, 170.16],
    ["M9", 276.86, 154.16], ["M9", 276.86, 158.16], ["M9", 276.86, 162.16], ["M9", 276.86, 166.16], ["M9", 276.86, 170.16],
    ["M9", 17.66, 204.16], ["M9", 17.66, 208.16], ["M9", 17.66, 212.16], ["M9", 17.66, 216.16], ["M9", 17.66, 220.16],
    ["M9", 23.06, 204.16], ["M9", 23.06, 208.16], ["M9", 23.06, 212.16], ["M9", 23.06, 216.16], ["M9", 23.06, 220.16],
    ["M9", 28.46, 204.16], ["M9", 28.46, 208.16], ["M9", 28.46, 212.16], ["M9", 28.46, 216.16], ["M9", 28.46, 220.16],
    ["M9", 120.26, 204.16], ["M9", 120.26, 208.16], ["M9", 120.26, 212.16], ["M9", 120.26, 216.16], ["M9", 120.26, 220.16],
    ["M9", 125.66, 204.16], ["M9", 125.66, 208.16], ["M9", 125.66, 212.16], ["M9", 125.66, 216.16], ["M9", 125.66, 220.16],
    ["M9", 131.06, 204.16], ["M9", 131.06, 208.16], ["M9", 131.06, 212.16], ["M9", 131.06, 216.16], ["M9", 131.06, 220.16],
    ["M9", 217.46, 204.16], ["M9", 217.46, 208.16], ["M9", 217.46, 212.16], ["M9", 217.46, 216.16], ["M9", 217.46, 220.16],
    ["M9", 222.86, 204.16], ["M9", 222.86, 208.16], ["M9", 222.86, 212.16], ["M9", 222.86, 216.16], ["M9", 222.86, 220.16],
    ["M9", 228.26, 204.16], ["M9", 228.26, 208.16], ["M9", 228.26, 212.16], ["M9", 228.26, 216.16], ["M9", 228.26, 220.16],
    ["M9", 320.06, 204.16], ["M9", 320.06, 208.16], ["M9", 320.06, 212.16], ["M9", 320.06, 216.16], ["M9", 320.06, 220.16],
    ["M9", 325.46, 204.16], ["M9", 325.46, 208.16], ["M9", 325.46, 212.16], ["M9", 325.46, 216.16], ["M9", 325.46, 220.16],
    ["M9", 330.86, 204.16], ["M9", 330.86, 208.16], ["M9", 330.86, 212.16], ["M9", 330.86, 216.16], ["M9", 330.86, 220.16],
    ["M9", 71.66, 254.16], ["M9", 71.66, 258.16], ["M9", 71.66, 262.16], ["M9", 71.66, 266.16], ["M9", 71.66, 270.16],
    ["M9", 77.06, 254.16], ["M9", 77.06, 258.16], ["M9", 77.06, 262.16], ["M9", 77.06, 266.16], ["M9", 77.06, 270.16],
    ["M9", 168.86, 254.16], ["M9", 168.86, 258.16], ["M9", 168.86, 262.16], ["M9", 168.86, 266.16], ["M9", 168.86, 270.16],
    ["M9", 174.26, 254.16], ["M9", 174.26, 258.16], ["M9", 174.26, 262.16], ["M9", 174.26, 266.16], ["M9", 174.26, 270.16],
    ["M9", 179.66, 254.16], ["M9", 179.66, 258.16], ["M9", 179.66, 262.16], ["M9", 179.66, 266.16], ["M9", 179.66, 270.16],
    ["M9", 271.46, 254.16], ["M9", 271.46, 258.16], ["M9", 271.46, 262.16], ["M9", 271.46, 266.16], ["M9", 271.46, 270.16],
    ["M9", 276.86, 254.16], ["M9", 276.86, 258.16], ["M9", 276.86, 262.16], ["M9", 276.86, 266.16], ["M9", 276.86, 270.16],
]
sources.VSS = [
    ["M9", 68.96, 4.16], ["M9", 68.96, 8.16], ["M9", 68.96, 12.16], ["M9", 68.96, 16.16], ["M9", 68.96, 20.16],
    ["M9", 74.36, 4.16], ["M9", 74.36, 8.16], ["M9", 74.36, 12.16], ["M9", 74.36, 16.16], ["M9", 74.36, 20.16],
    ["M9", 79.76, 4.16], ["M9", 79.76, 8.16], ["M9", 79.76, 12.16], ["M9", 79.76, 16.16], ["M9", 79.76, 20.16],
    ["M9", 171.56, 4.16], ["M9", 171.56, 8.16], ["M9", 171.56, 12.16], ["M9", 171.56, 16.16], ["M9", 171.56, 20.16],
    ["M9", 176.96, 4.16], ["M9", 176.96, 8.16], ["M9", 176.96, 12.16], ["M9", 176.96, 16.16], ["M9", 176.96, 20.16],
    ["M9", 268.76, 4.16], ["M9", 268.76, 8.16], ["M9", 268.76, 12.16], ["M9", 268.76, 16.16], ["M9", 268.76, 20.16],
    ["M9", 274.16, 4.16], ["M9", 274.16, 8.16], ["M9", 274.16, 12.16], ["M9", 274.16, 16.16], ["M9", 274.16, 20.16],
    ["M9", 279.56, 4.16], ["M9", 279.56, 8.16], ["M9", 279.56, 12.16], ["M9", 279.56, 16.16], ["M9", 279.56, 20.16],
    ["M9", 20.36, 54.16], ["M9", 20.36, 58.16], ["M9", 20.36, 62.16], ["M9", 20.36, 66.16], ["M9", 20.36, 70.16],
    ["M9", 25.76, 54.16], ["M9", 25.76, 58.16], ["M9", 25.76, 62.16], ["M9", 25.76, 66.16], ["M9", 25.76, 70.16],
    ["M9", 31.16, 54.16], ["M9", 31.16, 58.16], ["M9", 31.16, 62.16], ["M9", 31.16, 66.16], ["M9", 31.16, 70.16],
    ["M9", 117.56, 54.16], ["M9", 117.56, 58.16], ["M9", 117.56, 62.16], ["M9", 117.56, 66.16], ["M9", 117.56, 70.16],
    ["M9", 122.96, 54.16], ["M9", 122.96, 58.16], ["M9", 122.96, 62.16], ["M9", 122.96, 66.16], ["M9", 122.96, 70.16],
    ["M9", 128.36, 54.16], ["M9", 128.36, 58.16], ["M9", 128.36, 62.16], ["M9", 128.36, 66.16], ["M9", 128.36, 70.16],
    ["M9", 220.16, 54.16], ["M9", 220.16, 58.16], ["M9", 220.16, 62.16], ["M9", 220.16, 66.16], ["M9", 220.16, 70.16],
    ["M9", 225.56, 54.16], ["M9", 225.56, 58.16], ["M9", 225.56, 62.16], ["M9", 225.56, 66.16], ["M9", 225.56, 70.16],
    ["M9", 230.96, 54.16], ["M9", 230.96, 58.16], ["M9", 230.96, 62.16], ["M9", 230.96, 66.16], ["M9", 230.96, 70.16],
    ["M9", 317.36, 54.16], ["M9", 317.36, 58.16], ["M9", 317.36, 62.16], ["M9", 317.36, 66.16], ["M9", 317.36, 70.16],
    ["M9", 322.76, 54.16], ["M9", 322.76, 58.16], ["M9", 322.76, 62.16], ["M9", 322.76, 66.16], ["M9", 322.76, 70.16],
    ["M9", 328.16, 54.16], ["M9", 328.16, 58.16], ["M9", 328.16, 62.16], ["M9", 328.16, 66.16], ["M9", 328.16, 70.16],
    ["M9", 68.96, 104.16], ["M9", 68.96, 108.16], ["M9", 68.96, 112.16], ["M9", 68.96, 116.16], ["M9", 68.96, 120.16],
    ["M9", 74.36, 104.16], ["M9", 74.36, 108.16], ["M9", 74.36, 112.16], ["M9", 74.36, 116.16], ["M9", 74.36, 120.16],
    ["M9", 79.76, 104.16], ["M9", 79.76, 108.16], ["M9", 79.76, 112.16], ["M9", 79.76, 116.16], ["M9", 79.76, 120.16],
    ["M9", 171.56, 104.16], ["M9", 171.56, 108.16], ["M9", 171.56, 112.16], ["M9", 171.56, 116.16], ["M9", 171.56, 120.16],
    ["M9", 176.96, 104.16], ["M9", 176.96, 108.16], ["M9", 176.96, 112.16], ["M9", 176.96, 116.16], ["M9", 176.96, 120.16],
    ["M9", 268.76, 104.16], ["M9", 268.76, 108.16], ["M9", 268.76, 112.16], ["M9", 268.76, 116.16], ["M9", 268.76, 120.16],
    ["M9", 274.16, 104.16], ["M9", 274.16, 108.16], ["M9", 274.16, 112.16], ["M9", 274.16, 116.16], ["M9", 274.16, 120.16],
    ["M9", 279.56, 104.16], ["M9", 279.56, 108.16], ["M9", 279.56, 112.16], ["M9", 279.56, 116.16], ["M9", 279.56, 120.16],
    ["M9", 20.36, 154.16], ["M9", 20.36, 158.16], ["M9", 20.36, 162.16], ["M9", 20.36, 166.16], ["M9", 20.36, 170.16],
    ["M9", 25.76, 154.16], ["M9", 25.76, 158.16], ["M9", 25.76, 162.16], ["M9", 25.76, 166.16], ["M9", 25.76, 170.16],
    ["M9", 31.16, 154.16], ["M9", 31.16, 158.16], ["M9", 31.16, 162.16], ["M9", 31.16, 166.16], ["M9", 31.16, 170.16],
    ["M9", 117.56, 154.16], ["M9", 117.56, 158.16], ["M9", 117.56, 162.16], ["M9", 117.56, 166.16], ["M9", 117.56, 170.16],
    ["M9", 122.96, 154.16], ["M9", 122.96, 158.16], ["M9", 122.96, 162.16], ["M9", 122.96, 166.16], ["M9", 122.96, 170.16],
    ["M9", 128.36, 154.16], ["M9", 128.36, 158.16], ["M9", 128.36, 162.16], ["M9", 128.36, 166.16], ["M9", 128.36, 170.16],
    ["M9", 220.16, 154.16], ["M9", 220.16, 158.16], ["M9", 220.16, 162.16], ["M9", 220.16, 166.16], ["M9", 220.16, 170.16],
    ["M9", 225.56, 154.16], ["M9", 225.56, 158.16], ["M9", 225.56, 162.16], ["M9", 225.56, 166.16], ["M9", 225.56, 170.16],
    ["M9", 230.96, 154.16], ["M9", 230.96, 158.16], ["M9", 230.96, 162.16], ["M9", 230.96, 166.16], ["M9", 230.96, 170.16],
    ["M9", 317.36, 154.16], ["M9", 317.36, 158.16], ["M9", 317.36, 162.16], ["M9", 317.36, 166.16], ["M9", 317.36, 170.16],
    ["M9", 322.76, 154.16], ["M9", 322.76, 158.16], ["M9", 322.76, 162.16], ["M9", 322.76, 166.16], ["M9", 322.76, 170.16],
    ["M9", 328.16, 154.16], ["M9", 328.16, 158.16], ["M9", 328.16, 162.16], ["M9", 328.16, 166.16], ["M9", 328.16, 170.16],
    ["M9", 68.96, 204.16], ["M9", 68.96, 208.16], ["M9", 68.96, 212.16], ["M9", 68.96, 216.16], ["M9", 68.96, 220.16],
    ["M9", 74.36, 204.16], ["M9", 74.36, 208.16], ["M9", 74.36, 212.16], ["M9", 74.36, 216.16], ["M9", 74.36, 220.16],
    ["M9", 79.76, 204.16], ["M9", 79.76, 208.16], ["M9", 79.76, 212.16], ["M9", 79.76, 216.16], ["M9", 79.76, 220.16],
    ["M9", 171.56, 204.16], ["M9", 171.56, 208.16], ["M9", 171.56, 212.16], ["M9", 171.56, 216.16], ["M9", 171.56, 220.16],
    ["M9", 176.96, 204.16], ["M9", 176.96, 208.16], ["M9", 176.96, 212.16], ["M9", 176.96, 216.16], ["M9", 176.96, 220.16],
    ["M9", 268.76, 204.16], ["M9", 268.76, 208.16], ["M9", 268.76, 212.16], ["M9", 268.76, 216.16], ["M9", 268.76, 220.16],
    ["M9", 274.16, 204.16], ["M9", 274.16, 208.16], ["M9", 274.16, 212.16], ["M9", 274.16, 216.16], ["M9", 274.16, 220.16],
    ["M9", 279.56, 204.16], ["M9", 279.56, 208.16], ["M9", 279.56, 212.16], ["M9", 279.56, 216.16], ["M9", 279.56, 220.16],
    ["M9", 20.36, 254.16], ["M9", 20.36, 258.16], ["M9", 20.36, 262.16], ["M9", 20.36, 266.16], ["M9", 20.36, 270.16],
    ["M9", 25.76, 254.16], ["M9", 25.76, 258.16], ["M9", 25.76, 262.16], ["M9", 25.76, 266.16], ["M9", 25.76, 270.16],
    ["M9", 31.16, 254.16], ["M9", 31.16, 258.16], ["M9", 31.16, 262.16], ["M9", 31.16, 266.16], ["M9", 31.16, 270.16],
    ["M9", 117.56, 254.16], ["M9", 117.56, 258.16], ["M9", 117.56, 262.16], ["M9", 117.56, 266.16], ["M9", 117.56, 270.16],
    ["M9", 122.96, 254.16], ["M9", 122.96, 258.16], ["M9", 122.96, 262.16], ["M9", 122.96, 266.16], ["M9", 122.96, 270.16],
    ["M9", 128.36, 254.16], ["M9", 128.36, 258.16], ["M9", 128.36, 262.16], ["M9", 128.36, 266.16], ["M9", 128.36, 270.16],
    ["M9", 220.16, 254.16], ["M9", 220.16, 258.16], ["M9", 220.16, 262.16], ["M9", 220.16, 266.16], ["M9", 220.16, 270.16],
    ["M9", 225.56, 254.16], ["M9", 225.56, 258.16], ["M9", 225.56, 262.16], ["M9", 225.56, 266.16], ["M9", 225.56, 270.16],
    ["M9", 230.96, 254.16], ["M9", 230.96, 258.16], ["M9", 230.96, 262.16], ["M9", 230.96, 266.16], ["M9", 230.96, 270.16],
    ["M9", 317.36, 254.16], ["M9", 317.36, 258.16], ["M9", 317.36, 262.16], ["M9", 317.36, 266.16], ["M9", 317.36, 270.16],
    ["M9", 322.76, 254.16], ["M9", 322.76, 258.16], ["M9", 322.76, 262.16], ["M9", 322.76, 266.16], ["M9", 322.76, 270.16],
    ["M9", 328.16, 254.16], ["M9", 328.16, 258.16], ["M9", 328.16, 262.16], ["M9", 328.16, 266.16], ["M9", 328.16, 270.16],
]
