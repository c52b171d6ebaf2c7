include = "signoff/sardoal_ldpc.limits.toml"
design = "designs/sardoal_ldpc.json"
# axi_clk is divided from clk and keeps a fixed phase to it
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/top/synth/sardoal_ldpc.v"
def = "build/top/sardoal_ldpc_placed.def"

[[mode]]
name = "func"
sdc = ["constraints/sardoal_ldpc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sardoal_ldpc_shift.sdc"]

# The channel partition, hardened once and placed eight times
[[macro]]
name = "ldpc_channel"
lef = "build/top/abstract/ldpc_channel.lef"
gds = "build/channel/final.gds"
lib = { slow = "build/top/abstract/ldpc_channel_SS.lib", typical = "build/top/abstract/ldpc_channel_TT.lib", fast = "build/top/abstract/ldpc_channel_FF.lib" }

# Memories inside it: the behavioural models, and Liberty copies without the kit's placeholder power
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]
lib = { typical = "build/channel/lib/fakeregfile_64x64.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
lib = { typical = "build/channel/lib/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]
lib = { typical = "build/channel/lib/fakeram7_256x32.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties the scan outputs low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_axi_n", "trst_n"]
modes = ["func"]
reason = "resets assert asynchronously and release through a reset synchronizer in their own domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_axi_n", "trst_n"]
modes = ["shift"]
reason = "the same resets in scan shift, where the synchronizers' flops stay off the chains"

[[crossing]]
scheme = "synchroniser"
from = ["u_jtag_tap.request_q", "u_jtag_tap.ack_q", "u_mbist_ctrl.done_q", "u_mbist_ctrl.fail_q", "u_mbist_ctrl.pass_q", "u_mbist_ctrl.refused_q", "u_mbist_ctrl.running_q"]
modes = ["func"]
reason = "the TAP's MBIST start request crosses into clk, and its acknowledge and the MBIST status bits cross back into tck, each bit through its own two-flop synchronizer; the status is held still while the TAP captures it"

# Ports that the specification gives no budget: test access port against tck, with a fifth
# of its period outside, and the scan ports
[[timing.port]]
name = "tms"
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "tdi"
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "tdo"
output_ns = [0.0, 2.0]
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]
load_ff = 5

# Clocks, resets and mode inputs: a driver only
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "tck"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_axi_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "trst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_mode"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# Scan shift: the tester drives and samples every other port around tck
[[timing.port]]
name = "sns*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
