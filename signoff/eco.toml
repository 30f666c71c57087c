# Leaky revision: patched copies of the RTL and the testbench, and the ECO on the
# base revision's final database
design = "eco/design.json"

[vars]
build = "build/isonzo-eco"
base = "build/isonzo/layout/final"

[files]
synth = "$build/synth/synth.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

[frozen]
start = "$base.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_pkt_if.u_decoder.payload_leak*", "u_pkt_if.u_decoder.cfg_leak*", "u_acq_ctrl.leak*", "u_bin_comb.kept_energy*", "u_bin_comb.update_stage[4]*"]
reason = "the leak field's payload, configuration and working registers, the registered kept value and the stage that commits one cycle after it are new flops on existing core_clk leaf nets, which the clock tree gains as sinks and nothing else"
