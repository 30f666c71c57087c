# Isonzo-CS sign-off, variants base and eco
include = ["signoff/isonzo.limits.toml", "signoff/$variant.toml"]
name = "isonzo-$variant"

[vars]
variant = "base"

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
reason = "the kit's SRAM views ask 0.04 ns on address and mask pins, the last point of their tables, which no sky130hd driver meets; the layout repairs every SRAM input to 0.20 ns from its copy of the views and the project's SRAM pin check holds the final layout to it, so timing at these pins is extrapolated from a typical-only table and is an estimate"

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

# Crossings between core_clk and pkt_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_pkt_if.u_command_fifo.read_gray", "u_pkt_if.u_command_fifo.write_gray", "u_pkt_if.u_report_fifo.read_gray", "u_pkt_if.u_report_fifo.write_gray", "u_pkt_if.u_core_link.state", "u_pkt_if.u_pkt_link.state"]
reason = "the FIFO pointers are Gray coded and the clear handshake changes one bit a step, each into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_pkt_if.u_command_fifo.storage", "u_pkt_if.u_report_fifo.storage"]
reason = "FIFO words are read only once the synchronized write pointer shows them written, and stand still until then"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.stage1_q", "u_core_reset.stage2_q"]
reason = "the core reset is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["pkt_rst_n"]
to = ["u_pkt_if.u_pkt_reset_sync.stage1_q", "u_pkt_if.u_pkt_reset_sync.stage2_q"]
reason = "the packet reset is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "pkt_rst_n", "u_pkt_if.u_command_fifo.storage", "u_pkt_if.u_report_fifo.storage"]
reason = "in shift test_mode bypasses the reset synchronizers so that the tester holds the resets, and no word moves between the domains while the chains shift"
