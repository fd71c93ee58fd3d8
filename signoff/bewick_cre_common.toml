# Bewick-CRE sign-off settings shared by the release and its rehearsals
design = "design.json"
patience = 4

# The synthesized netlist, the routed database and its GDS
# Each top configuration sets flow and final in its own [vars], because an included file's
# entry could not be changed by the file that includes it.
[files]
synth = "$flow/1_synth.v"
odb = "$flow/$final.odb"
gds = "$flow/$final.gds"

# ID cells
# The RTL instantiates the kit's tie cells for the release number's bits, so that a metal-only
# change can set them. Their models stand in for the cells in the RTL's simulations.
[sim]
models = ["models/tie_cells.v"]

# status counts past 32 for the carries out of bit 4, apart because design.json's bench has twelve runs
[[extra_bench]]
top = "bewick_cre_tb"
files = ["tb/bewick_cre_tb_pkg.sv", "tb/bewick_cre_tb.sv"]
plusargs = ["+test=snapshot_count"]

# four full snapshots back to back with cdf_tvalid held high, then rates from the last one
[[extra_bench]]
top = "bewick_cre_tb"
files = ["tb/bewick_cre_tb_pkg.sv", "tb/bewick_cre_tb.sv"]
plusargs = ["+test=snapshot_full_burst"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/bewick_cre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bewick_cre_shift.sdc"]

# memories, with the project's own simulation models
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# ports that the specification's limits leave out
# Scan ports in functional mode get 40% of their clock's period, because scan_out carries a
# chain's last flop, which also toggles in functional mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# Every port in shift mode gets 40% of the 10 ns shift period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# clocks and resets are driven like the other ports
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_L"

# inputs that the specification leaves unread
[[allow]]
what = "unread_input"
names = ["apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "The widest writable field is ERROR, bits 4 to 0, so write data above bit 4 is never stored."

[[allow]]
what = "unread_input"
names = ["cdf_tdata[15]", "cdf_tdata[31]", "cdf_tdata[47]", "cdf_tdata[63]"]
reason = "Each 16-bit field of a snapshot beat carries a 15-bit CDF value, and the interface ignores the top bit."

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after floorplanning and global placement"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, each synchronized in its own domain"

# The enable and both toggles of the status handshake, each into its own cre_sync
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.enable", "u_status_crossing.request", "u_status_crossing.acknowledge"]
reason = "The core enable (pclk to clk) and the request (clk to pclk) and acknowledge (pclk to clk) toggles of the status handshake are single bits, each into a two-stage cre_sync in the receiving domain."

# The status word, held on the core side while it crosses
[[crossing]]
scheme = "qualified"
from = ["u_status_crossing.held_status", "u_status_crossing.held_rate_count", "u_status_crossing.held_snapshot_count", "u_status_crossing.held_errors"]
to = ["u_status_crossing.status_out", "u_status_crossing.rate_count_out", "u_status_crossing.snapshot_count_out", "u_apb.error"]
reason = "The held word is loaded only when the request toggles and does not change until the acknowledge returns. The APB side takes it through the capture clock gate, and the error bits through the capture select, both driven by the synchronized request."

# Feed points of the supply nets
# The block's supply pins are its M8 and M9 straps. The chip's M8 and M9 straps continue them
# on the same tracks across the block's edges, so every M9 strap is fed at its north and south
# ends and every M8 strap at its west and east ends. No bump lands inside the block. The table
# is generated by scripts/feed_points.tcl from the power grid (make feed-points).
[power]
sources.VDD = [["M8", 1.280, 6.080], ["M8", 175.840, 6.080], ["M8", 1.280, 12.080],
               ["M8", 175.840, 12.080], ["M8", 1.280, 18.080], ["M8", 175.840, 18.080],
               ["M8", 1.280, 24.080], ["M8", 175.840, 24.080], ["M8", 1.280, 30.080],
               ["M8", 175.840, 30.080], ["M8", 1.280, 36.080], ["M8", 175.840, 36.080],
               ["M8", 1.280, 42.080], ["M8", 175.840, 42.080], ["M8", 1.280, 48.080],
               ["M8", 175.840, 48.080], ["M8", 1.280, 54.080], ["M8", 175.840, 54.080],
               ["M8", 1.280, 60.080], ["M8", 175.840, 60.080], ["M8", 1.280, 66.080],
               ["M8", 175.840, 66.080], ["M8", 1.280, 72.080], ["M8", 175.840, 72.080],
               ["M8", 1.280, 78.080], ["M8", 175.840, 78.080], ["M8", 1.280, 84.080],
               ["M8", 175.840, 84.080], ["M8", 1.280, 90.080], ["M8", 175.840, 90.080],
               ["M8", 1.280, 96.080], ["M8", 175.840, 96.080], ["M8", 1.280, 102.080],
               ["M8", 175.840, 102.080], ["M8", 1.280, 108.080], ["M8", 175.840, 108.080],
               ["M8", 1.280, 114.080], ["M8", 175.840, 114.080], ["M9", 5.080, 1.271],
               ["M9", 11.080, 1.271], ["M9", 17.080, 1.271], ["M9", 23.080, 1.271],
               ["M9", 29.080, 1.271], ["M9", 35.080, 1.271], ["M9", 41.080, 1.271],
               ["M9", 47.080, 1.271], ["M9", 53.080, 1.271], ["M9", 59.080, 1.271],
               ["M9", 65.080, 1.271], ["M9", 71.080, 1.271], ["M9", 77.080, 1.271],
               ["M9", 83.080, 1.271], ["M9", 89.080, 1.271], ["M9", 95.080, 1.271],
               ["M9", 101.080, 1.271], ["M9", 107.080, 1.271], ["M9", 113.080, 1.271],
               ["M9", 119.080, 1.271], ["M9", 125.080, 1.271], ["M9", 131.080, 1.271],
               ["M9", 137.080, 1.271], ["M9", 143.080, 1.271], ["M9", 149.080, 1.271],
               ["M9", 155.080, 1.271], ["M9", 161.080, 1.271], ["M9", 167.080, 1.271],
               ["M9", 173.080, 1.271], ["M9", 5.080, 118.609], ["M9", 11.080, 118.609],
               ["M9", 17.080, 118.609], ["M9", 23.080, 118.609], ["M9", 29.080, 118.609],
               ["M9", 35.080, 118.609], ["M9", 41.080, 118.609], ["M9", 47.080, 118.609],
               ["M9", 53.080, 118.609], ["M9", 59.080, 118.609], ["M9", 65.080, 118.609],
               ["M9", 71.080, 118.609], ["M9", 77.080, 118.609], ["M9", 83.080, 118.609],
               ["M9", 89.080, 118.609], ["M9", 95.080, 118.609], ["M9", 101.080, 118.609],
               ["M9", 107.080, 118.609], ["M9", 113.080, 118.609], ["M9", 119.080, 118.609],
               ["M9", 125.080, 118.609], ["M9", 131.080, 118.609], ["M9", 137.080, 118.609],
               ["M9", 143.080, 118.609], ["M9", 149.080, 118.609], ["M9", 155.080, 118.609],
               ["M9", 161.080, 118.609], ["M9", 167.080, 118.609], ["M9", 173.080, 118.609]]
sources.VSS = [["M8", 1.280, 3.080], ["M8", 175.840, 3.080], ["M8", 1.280, 9.080],
               ["M8", 175.840, 9.080], ["M8", 1.280, 15.080], ["M8", 175.840, 15.080],
               ["M8", 1.280, 21.080], ["M8", 175.840, 21.080], ["M8", 1.280, 27.080],
               ["M8", 175.840, 27.080], ["M8", 1.280, 33.080], ["M8", 175.840, 33.080],
               ["M8", 1.280, 39.080], ["M8", 175.840, 39.080], ["M8", 1.280, 45.080],
               ["M8", 175.840, 45.080], ["M8", 1.280, 51.080], ["M8", 175.840, 51.080],
               ["M8", 1.280, 57.080], ["M8", 175.840, 57.080], ["M8", 1.280, 63.080],
               ["M8", 175.840, 63.080], ["M8", 1.280, 69.080], ["M8", 175.840, 69.080],
               ["M8", 1.280, 75.080], ["M8", 175.840, 75.080], ["M8", 1.280, 81.080],
               ["M8", 175.840, 81.080], ["M8", 1.280, 87.080], ["M8", 175.840, 87.080],
               ["M8", 1.280, 93.080], ["M8", 175.840, 93.080], ["M8", 1.280, 99.080],
               ["M8", 175.840, 99.080], ["M8", 1.280, 105.080], ["M8", 175.840, 105.080],
               ["M8", 1.280, 111.080], ["M8", 175.840, 111.080], ["M8", 1.280, 117.080],
               ["M8", 175.840, 117.080], ["M9", 2.080, 1.271], ["M9", 8.080, 1.271],
               ["M9", 14.080, 1.271], ["M9", 20.080, 1.271], ["M9", 26.080, 1.271],
               ["M9", 32.080, 1.271], ["M9", 38.080, 1.271], ["M9", 44.080, 1.271],
               ["M9", 50.080, 1.271], ["M9", 56.080, 1.271], ["M9", 62.080, 1.271],
               ["M9", 68.080, 1.271], ["M9", 74.080, 1.271], ["M9", 80.080, 1.271],
               ["M9", 86.080, 1.271], ["M9", 92.080, 1.271], ["M9", 98.080, 1.271],
               ["M9", 104.080, 1.271], ["M9", 110.080, 1.271], ["M9", 116.080, 1.271],
               ["M9", 122.080, 1.271], ["M9", 128.080, 1.271], ["M9", 134.080, 1.271],
               ["M9", 140.080, 1.271], ["M9", 146.080, 1.271], ["M9", 152.080, 1.271],
               ["M9", 158.080, 1.271], ["M9", 164.080, 1.271], ["M9", 170.080, 1.271],
               ["M9", 2.080, 118.609], ["M9", 8.080, 118.609], ["M9", 14.080, 118.609],
               ["M9", 20.080, 118.609], ["M9", 26.080, 118.609], ["M9", 32.080, 118.609],
               ["M9", 38.080, 118.609], ["M9", 44.080, 118.609], ["M9", 50.080, 118.609],
               ["M9", 56.080, 118.609], ["M9", 62.080, 118.609], ["M9", 68.080, 118.609],
               ["M9", 74.080, 118.609], ["M9", 80.080, 118.609], ["M9", 86.080, 118.609],
               ["M9", 92.080, 118.609], ["M9", 98.080, 118.609], ["M9", 104.080, 118.609],
               ["M9", 110.080, 118.609], ["M9", 116.080, 118.609], ["M9", 122.080, 118.609],
               ["M9", 128.080, 118.609], ["M9", 134.080, 118.609], ["M9", 140.080, 118.609],
               ["M9", 146.080, 118.609], ["M9", 152.080, 118.609], ["M9", 158.080, 118.609],
               ["M9", 164.080, 118.609], ["M9", 170.080, 118.609]]
