include = "signoff/assabet_voq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs, with the run-time LEF that gives each input its antenna gate area
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/tech/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v", "tb/models/openram_1rw1r_model.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/tech/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v", "tb/models/openram_1rw1r_model.v"]

[[timing.macro_pin]]
name = ["u_core.u_desc_store.u_bank*.u_sram/addr*", "u_core.u_desc_store.u_bank*.u_sram/wmask0*",
        "u_core.u_queue_state.u_qstate.u_sram/addr*", "u_core.u_queue_state.u_qstate.u_sram/wmask0*",
        "u_core.u_release.u_stats.u_sram/addr*", "u_core.u_release.u_stats.u_sram/wmask0*"]
reason = "the SRAM views limit address and mask slew to 0.04 ns, which no cell of the kit meets, so the SDC holds these pins to its design limit of 0.75 ns"

# resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "reset pins from outside the block, each resolved by a two-flop synchronizer on its own clock"

# In shift mode the SDC times both reset pins as synchronous inputs, since the tester drives them through the
# synchronizers' bypass, so they are no crossing there.

# interface
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always low"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
         "s_axi_wstrb[3]"]
reason = "no register field is above bit 20, so write data bits 31 to 21 and the strobe of byte 3 are never read"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the RTL ties the scan outputs low"

# The chip's ring feeds both ends of every met5 strap. scripts/power_sources.tcl lists them from the floorplan.
[power]
sources.VPWR = [
    ["met5", 1.00, 32.64],
    ["met5", 2036.34, 32.64],
    ["met5", 1.00, 59.84],
    ["met5", 2036.34, 59.84],
    ["met5", 1.00, 87.04],
    ["met5", 2036.34, 87.04],
    ["met5", 1.00, 114.24],
    ["met5", 2036.34, 114.24],
    ["met5", 1.00, 141.44],
    ["met5", 2036.34, 141.44],
    ["met5", 1.00, 168.64],
    ["met5", 2036.34, 168.64],
    ["met5", 1.00, 195.84],
    ["met5", 2036.34, 195.84],
    ["met5", 1.00, 223.04],
    ["met5", 2036.34, 223.04],
    ["met5", 1.00, 250.24],
    ["met5", 2036.34, 250.24],
    ["met5", 1.00, 277.44],
    ["met5", 2036.34, 277.44],
    ["met5", 1.00, 304.64],
    ["met5", 2036.34, 304.64],
    ["met5", 1.00, 331.84],
    ["met5", 2036.34, 331.84],
    ["met5", 1.00, 359.04],
    ["met5", 2036.34, 359.04],
    ["met5", 1.00, 386.24],
    ["met5", 2036.34, 386.24],
    ["met5", 1.00, 413.44],
    ["met5", 2036.34, 413.44],
    ["met5", 1.00, 440.64],
    ["met5", 2036.34, 440.64],
    ["met5", 1.00, 467.84],
    ["met5", 2036.34, 467.84],
    ["met5", 1.00, 495.04],
    ["met5", 2036.34, 495.04],
    ["met5", 1.00, 522.24],
    ["met5", 2036.34, 522.24],
    ["met5", 1.00, 549.44],
    ["met5", 2036.34, 549.44],
    ["met5", 1.00, 576.64],
    ["met5", 2036.34, 576.64],
    ["met5", 1.00, 603.84],
    ["met5", 2036.34, 603.84],
    ["met5", 1.00, 631.04],
    ["met5", 2036.34, 631.04],
    ["met5", 1.00, 658.24],
    ["met5", 2036.34, 658.24],
    ["met5", 1.00, 685.44],
    ["met5", 2036.34, 685.44],
    ["met5", 1.00, 712.64],
    ["met5", 2036.34, 712.64],
    ["met5", 1.00, 739.84],
    ["met5", 2036.34, 739.84],
    ["met5", 1.00, 767.04],
    ["met5", 2036.34, 767.04],
    ["met5", 1.00, 794.24],
    ["met5", 2036.34, 794.24],
    ["met5", 1.00, 821.44],
    ["met5", 2036.34, 821.44],
    ["met5", 1.00, 848.64],
    ["met5", 2036.34, 848.64],
    ["met5", 1.00, 875.84],
    ["met5", 2036.34, 875.84],
    ["met5", 1.00, 903.04],
    ["met5", 2036.34, 903.04],
    ["met5", 1.00, 930.24],
    ["met5", 2036.34, 930.24],
    ["met5", 1.00, 957.44],
    ["met5", 2036.34, 957.44],
    ["met5", 1.00, 984.64],
    ["met5", 2036.34, 984.64],
    ["met5", 1.00, 1011.84],
    ["met5", 2036.34, 1011.84],
    ["met5", 1.00, 1039.04],
    ["met5", 2036.34, 1039.04],
    ["met5", 1.00, 1066.24],
    ["met5", 2036.34, 1066.24],
    ["met5", 1.00, 1093.44],
    ["met5", 2036.34, 1093.44],
    ["met5", 1.00, 1120.64],
    ["met5", 2036.34, 1120.64],
    ["met5", 1.00, 1147.84],
    ["met5", 2036.34, 1147.84],
    ["met5", 1.00, 1175.04],
    ["met5", 2036.34, 1175.04]
]
sources.VGND = [
    ["met5", 1.00, 19.04],
    ["met5", 2036.34, 19.04],
    ["met5", 1.00, 46.24],
    ["met5", 2036.34, 46.24],
    ["met5", 1.00, 73.44],
    ["met5", 2036.34, 73.44],
    ["met5", 1.00, 100.64],
    ["met5", 2036.34, 100.64],
    ["met5", 1.00, 127.84],
    ["met5", 2036.34, 127.84],
    ["met5", 1.00, 155.04],
    ["met5", 2036.34, 155.04],
    ["met5", 1.00, 182.24],
    ["met5", 2036.34, 182.24],
    ["met5", 1.00, 209.44],
    ["met5", 2036.34, 209.44],
    ["met5", 1.00, 236.64],
    ["met5", 2036.34, 236.64],
    ["met5", 1.00, 263.84],
    ["met5", 2036.34, 263.84],
    ["met5", 1.00, 291.04],
    ["met5", 2036.34, 291.04],
    ["met5", 1.00, 318.24],
    ["met5", 2036.34, 318.24],
    ["met5", 1.00, 345.44],
    ["met5", 2036.34, 345.44],
    ["met5", 1.00, 372.64],
    ["met5", 2036.34, 372.64],
    ["met5", 1.00, 399.84],
    ["met5", 2036.34, 399.84],
    ["met5", 1.00, 427.04],
    ["met5", 2036.34, 427.04],
    ["met5", 1.00, 454.24],
    ["met5", 2036.34, 454.24],
    ["met5", 1.00, 481.44],
    ["met5", 2036.34, 481.44],
    ["met5", 1.00, 508.64],
    ["met5", 2036.34, 508.64],
    ["met5", 1.00, 535.84],
    ["met5", 2036.34, 535.84],
    ["met5", 1.00, 563.04],
    ["met5", 2036.34, 563.04],
    ["met5", 1.00, 590.24],
    ["met5", 2036.34, 590.24],
    ["met5", 1.00, 617.44],
    ["met5", 2036.34, 617.44],
    ["met5", 1.00, 644.64],
    ["met5", 2036.34, 644.64],
    ["met5", 1.00, 671.84],
    ["met5", 2036.34, 671.84],
    ["met5", 1.00, 699.04],
    ["met5", 2036.34, 699.04],
    ["met5", 1.00, 726.24],
    ["met5", 2036.34, 726.24],
    ["met5", 1.00, 753.44],
    ["met5", 2036.34, 753.44],
    ["met5", 1.00, 780.64],
    ["met5", 2036.34, 780.64],
    ["met5", 1.00, 807.84],
    ["met5", 2036.34, 807.84],
    ["met5", 1.00, 835.04],
    ["met5", 2036.34, 835.04],
    ["met5", 1.00, 862.24],
    ["met5", 2036.34, 862.24],
    ["met5", 1.00, 889.44],
    ["met5", 2036.34, 889.44],
    ["met5", 1.00, 916.64],
    ["met5", 2036.34, 916.64],
    ["met5", 1.00, 943.84],
    ["met5", 2036.34, 943.84],
    ["met5", 1.00, 971.04],
    ["met5", 2036.34, 971.04],
    ["met5", 1.00, 998.24],
    ["met5", 2036.34, 998.24],
    ["met5", 1.00, 1025.44],
    ["met5", 2036.34, 1025.44],
    ["met5", 1.00, 1052.64],
    ["met5", 2036.34, 1052.64],
    ["met5", 1.00, 1079.84],
    ["met5", 2036.34, 1079.84],
    ["met5", 1.00, 1107.04],
    ["met5", 2036.34, 1107.04],
    ["met5", 1.00, 1134.24],
    ["met5", 2036.34, 1134.24],
    ["met5", 1.00, 1161.44],
    ["met5", 2036.34, 1161.44],
    ["met5", 1.00, 1188.64],
    ["met5", 2036.34, 1188.64]
]
