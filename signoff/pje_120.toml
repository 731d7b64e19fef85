include = "signoff/pje_120.limits.toml"
design = "design_120.json"

# The 120 MHz speed grade: the same layout files as signoff/pje.toml, mode func at 8.333 ns, mode shift as in pje

# The run folder of the layout; -D run=FOLDER judges a trial's
[vars]
run = "build/pje"

[files]
synth = "$run/1_synth.v"
def = "$run/final.def"
gds = "$run/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { PJE_GRADE = "120" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan chains are stitched in the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after the first global placement"

# The kit's technology LEF less TopMetal2, as the flow uses it
[platform]
lef = ["build/tech/tech.lef", "build/tech/cells.lef"]

# Scan ports in shift mode, 40% of the shift period outside the block
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Clocks, resets and every other port keep the functional drive and load
[[timing.port]]
name = "*"
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

# The AHB slave serves SEQ and NONSEQ alike, and no register is wider than 24 bits
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "AHB-Lite carries these bits, and the register map reads neither the transfer's SEQ bit nor data bits 31:24"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_ready.stage", "u_core_reset.stage"]
modes = ["func"]
reason = "the core reset asserts asynchronously in clk and is released through a synchronizer there, and hclk samples both of its edges through two stages"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb_reset.stage"]
modes = ["func"]
reason = "hclk samples both edges of the AHB reset through two stages"

# Crossings between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_read_handshake.acknowledge", "u_read_handshake.request", "u_write_fifo.rd_gray", "u_write_fifo.wr_gray"]
reason = "four-phase request and acknowledge of reads, and the Gray-coded pointers of the posted-write FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_read_handshake.request_addr"]
to = ["u_read_handshake.c_addr"]
reason = "the read address is held while the request is high and taken once the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_read_handshake.response_data"]
to = ["u_ahb_slave.ahb_hrdata"]
reason = "the read data is held while the acknowledge is high and taken once the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_write_fifo.g_entry[*].word"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written"

# Release 1.7 goals at 120 MHz
# Power on the bench workload at the typical corner at this grade's clock: the 9.0 mW of 103 MHz scaled by the
# clock ratio 120/103 and rounded down to 10.2 mW
[[goal]]
figure = "power_mw"
max = 10.2

# Release 1.6's 762,000 um2 of cells, raised to 775,000 um2 for the one layout that closes at 120 MHz as well
[[goal]]
figure = "cell_area_um2"
max = 775000
