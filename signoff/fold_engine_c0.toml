include = ["signoff/fold_engine.limits.toml", "signoff/power_sources.toml"]
name = "fold_engine_c0"
design = "$c0/design.json"

# The C0 bench folder holds the locked testbench and model with B0's bench patch, and the design
# description that names them (make c0-design).
[vars]
c0 = "build/c0"

[files]
synth = "build/synth/fold_engine.v"
def = "build/flow/fold_engine_final.def"
gds = "build/flow/fold_engine.gds"

# The bench may have twelve runs, so the two that B0's bench leaves out run here.
[[extra_bench]]
top = "fold_engine_tb"
files = ["$c0/model/fold_model.sv", "$c0/tb/fold_engine_tb.sv"]
defines = ["FOLD_REVISION_B0"]
timescale = "1ns/1ps"
plusargs = ["+test=passthrough", "+test=group_map +seed=2"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fold_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fold_engine_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fold_engine_capture.sdc"]

# Memories, with the run-time LEF that carries antenna gate areas
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["u_*_bank*.u_macro/addr*", "u_*_bank*.u_macro/wmask*", "u_group_map.u_macro/addr*", "u_group_map.u_macro/wmask*"]
reason = "the memories' Liberty asks 0.04 ns on address and mask pins, which no cell of the library can drive. The SDC holds them, with every other pin, to 0.75 ns."

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after the first global placement"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, and the tester changes the resets only while the clocks are stopped"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain. rst_n also clears u_core_active_sync, a two-flop synchronizer on pclk, whose output the APB slave reads only through a further two-flop synchronizer (u_apb.u_core_up_sync), so a core reset of any length reaches the pclk logic as synchronized data and clears no other pclk register"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request"]
reason = "APB request into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.acknowledge"]
reason = "core acknowledge back into the APB clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.reset_seen"]
reason = "the pclk side's record of a core reset, into the core clock, where it lets the core arm"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.armed"]
reason = "core armed after its reset, back into the APB clock, where it clears the record of the reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_write", "u_apb.held_address", "u_apb.held_write_data"]
reason = "APB access held on pclk, read by the core only once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_apb.response_data", "u_apb.response_error"]
reason = "core response held on clk, taken on pclk only once the synchronized acknowledge is high"

# Netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch (sky130_fd_sc_hd__dlxtn on clk) ahead of the pclk flops at the tail of one scan chain"

[[allow]]
what = "constant_output"
names = ["rdesc_data[34]", "rdesc_data[35]", "rdesc_data[36]", "rdesc_data[37]", "rdesc_data[38]", "rdesc_data[39]", "rdesc_data[40]", "rdesc_data[41]", "rdesc_data[42]", "rdesc_data[43]", "rdesc_data[44]", "rdesc_data[45]", "rdesc_data[46]", "rdesc_data[47]",
  "dst_hdr[45]", "dst_hdr[46]", "dst_hdr[47]", "dst_hdr[48]", "dst_hdr[49]", "dst_hdr[50]", "dst_hdr[51]", "dst_hdr[52]", "dst_hdr[53]", "dst_hdr[54]", "dst_hdr[55]", "dst_hdr[56]", "dst_hdr[57]", "dst_hdr[58]", "dst_hdr[59]", "dst_hdr[60]", "dst_hdr[61]", "dst_hdr[62]", "dst_hdr[63]"]
reason = "reserved fields of the read descriptor and the destination header, driven low as the interface specifies"

[[allow]]
what = "unread_input"
names = ["cand_data[32]", "cand_data[33]", "cand_data[34]", "cand_data[35]", "cand_data[36]", "cand_data[37]", "cand_data[38]", "cand_data[39]", "cand_data[40]", "cand_data[41]", "cand_data[42]", "cand_data[43]", "cand_data[44]", "cand_data[45]", "cand_data[46]", "cand_data[47]", "cand_data[48]", "cand_data[49]", "cand_data[50]", "cand_data[51]", "cand_data[52]", "cand_data[53]", "cand_data[54]", "cand_data[55]", "cand_data[56]", "cand_data[57]", "cand_data[58]", "cand_data[59]", "cand_data[60]", "cand_data[61]", "cand_data[62]", "cand_data[63]",
  "bmp_inv_data[27]", "bmp_inv_data[28]", "bmp_inv_data[29]", "bmp_inv_data[30]", "bmp_inv_data[31]",
  "ret_hdr[15]", "ret_hdr[16]", "ret_hdr[17]", "ret_hdr[18]", "ret_hdr[19]", "ret_hdr[20]", "ret_hdr[21]", "ret_hdr[22]", "ret_hdr[23]", "ret_hdr[24]", "ret_hdr[25]", "ret_hdr[26]", "ret_hdr[27]", "ret_hdr[28]", "ret_hdr[29]", "ret_hdr[30]", "ret_hdr[31]"]
reason = "reserved fields of the candidate, invalidation and return header records, ignored as the interface specifies"

# Scan chain tail
[[crossing]]
scheme = "other"
from = ["u_core_active_sync.second_stage"]
to = ["scan_out"]
modes = ["func", "capture"]
reason = "the pclk flops form the tail of one scan chain, so its scan_out is driven from pclk; the tester reads scan_out only in shift, where clk and pclk are one clock"
