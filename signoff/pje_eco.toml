include = "signoff/pje_eco.limits.toml"
# The patched copy of the RTL, the model and the bench, which make eco_source writes
design = "build/eco/design.json"

# The run folder of the ECO layout; -D run=FOLDER judges a trial's
[vars]
run = "build/pje_eco"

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
reason = "the core reset asserts asynchronously and is released through a synchronizer in clk and another in hclk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb_reset.stage"]
modes = ["func"]
reason = "the AHB reset asserts asynchronously and is released through a synchronizer in hclk"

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
from = ["u_write_fifo.entry"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written"

# Release 1.2 starts from release 1.1's routed database, which make rebuilds in build/pje
[frozen]
start = "build/pje/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The clock tree's new sinks and cells, then the cells that the change leaves dead, as the ECO stage's
# patch removes them (eco_remove_cell in build/pje_eco/eco_patch.tcl)
except = [
    "eco_scan_bytes_gate*", "u_regs.scan_bytes*", "u_regs.beat_bytes*",
    "_27589_", "_31895_", "_47060_", "_47061_", "_47062_", "_47063_", "_47236_", "_47237_",
    "_47238_", "_47239_", "_47240_", "_47242_", "_47243_", "_47244_", "_47245_", "_47246_",
    "_47247_", "_47249_", "_47250_", "_47251_", "_47252_", "_48680_", "_48686_", "_48689_",
    "_48690_", "_48692_", "_48693_", "_48694_", "_48723_", "_48724_", "_48726_", "_48727_",
    "_48739_", "_48740_", "_48741_", "_48742_", "_48743_", "_48744_", "_48745_", "_48747_",
    "_48758_", "_48760_", "_48761_", "_48763_", "_48764_", "_48765_", "_48768_", "_48774_",
    "_48775_", "_48777_", "_48778_", "_48789_", "_48790_", "_48807_", "_48808_", "_48817_",
    "_48818_", "_48819_", "_48820_", "_48821_", "_48824_", "_48830_", "_48831_", "_48832_",
    "_48833_", "_48834_", "_48843_", "_48844_", "_48845_", "_48846_", "_48847_", "_48850_",
    "_48856_", "_48857_", "_48858_", "_48859_", "_48860_", "_48871_", "_48872_", "_48873_",
    "_48885_", "_48886_", "_48889_", "_48895_", "_48896_", "_48898_", "_48899_", "_48909_",
    "_48910_", "_48911_", "_48920_", "_48921_", "_48922_", "_48923_", "_48926_", "_48932_",
    "_48934_", "_48935_", "_48936_", "_48946_", "_48947_", "_48948_", "_48949_", "_48952_",
    "_48958_", "_48959_", "_48960_", "_48961_", "_48962_", "fanout14950", "rebuffer10166", "rebuffer10167",
    "rebuffer10429", "rebuffer10430", "rebuffer10431", "rebuffer10432", "rebuffer10433", "rebuffer10434", "rebuffer10435", "rebuffer10436",
    "rebuffer10437", "rebuffer10438", "rebuffer10439", "rebuffer13996", "rebuffer14032", "rebuffer14033", "rebuffer14034", "rebuffer15733",
    "rebuffer15734", "rebuffer15744", "rebuffer9991", "rebuffer9993", "rebuffer9994",
]
reason = "The clock tree gains the 24 new flops (scan_bytes and beat_bytes), the four clock gates of scan_bytes and a clock buffer below each gate. Placement loses 133 cells of the read-data multiplexer and the address decode that the new register replaces. No start cell moves."

# ECO goals
[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_moved"
max = 0

# Power and cell area as at release 1.1
[[goal]]
figure = "power_mw"
max = 11.0

[[goal]]
figure = "cell_area_um2"
max = 740000

# The ECO plan's bound on rerouted nets
[[goal]]
figure = "nets_rerouted"
max = 3000
