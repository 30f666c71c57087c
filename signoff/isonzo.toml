# Isonzo-CS sign-off, variants base and eco
include = "signoff/isonzo.limits.toml"
name = "isonzo-$variant"
design = "design.json"

[vars]
variant = "base"
build = "build/isonzo"

[files]
synth = "$build/synth/synth.v"
def = "$build/layout/8_placed.def"

[[mode]]
name = "func"
sdc = ["constraints/isonzo_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isonzo_shift.sdc"]

# Run-time copies of the kit's LEFs with antenna gate area on the inputs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# The SRAMs' 0.04 ns transition limit on address and mask pins is met by no cell.
[[timing.macro_pin]]
name = ["u_*.u_sram/addr0*", "u_*.u_sram/addr1*", "u_*.u_sram/wmask0*"]
reason = "the kit's SRAM views ask 0.04 ns on address and mask pins, which no sky130hd driver meets; the SDC's max transition holds them"

# Ports that the limits leave open in a mode: functional ports in shift, scan ports in func
[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "ts_*"
modes = ["shift"]
output_ns = [0.0, 5.4]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "pkt_in_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "pkt_out_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "scan_*"
modes = ["func"]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "*_clk"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "*_rst_n"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "test_mode"
driver = "sky130_fd_sc_hd__buf_2"

# Scan is added in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"
