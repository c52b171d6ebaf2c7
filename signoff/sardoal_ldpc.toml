include = "signoff/sardoal_ldpc.limits.toml"
design = "designs/sardoal_ldpc.json"
# axi_clk is divided from clk and keeps a fixed phase to it
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/top/synth/sardoal_ldpc.v"
def = "build/top/sardoal_ldpc_eco.def"
gds = "build/top/sardoal_ldpc.gds"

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

# AXI4-Lite moves whole 32-bit words, so the register block keeps only address bits 15 to 2
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register is a 32-bit word, so the two byte-address bits below it select nothing and the register block does not read them"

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

# Supply bumps on a 50 um grid, VDD and VSS alternating: each feeds the M9 straps of its net
# under its 16 um pad, three points a strap (written by flow/top/bump_sources.py from the
# routed DEF's bump pins)
[power]
sources.VDD = [
  ["M9", 49.204, 19.205],
  ["M9", 49.204, 25.205],
  ["M9", 49.204, 31.205],
  ["M9", 39.776, 19.205],
  ["M9", 39.776, 25.205],
  ["M9", 39.776, 31.205],
  ["M9", 49.204, 119.205],
  ["M9", 49.204, 125.205],
  ["M9", 49.204, 131.205],
  ["M9", 39.776, 119.205],
  ["M9", 39.776, 125.205],
  ["M9", 39.776, 131.205],
  ["M9", 49.204, 219.205],
  ["M9", 49.204, 225.205],
  ["M9", 49.204, 231.205],
  ["M9", 39.776, 219.205],
  ["M9", 39.776, 225.205],
  ["M9", 39.776, 231.205],
  ["M9", 49.204, 319.205],
  ["M9", 49.204, 325.205],
  ["M9", 49.204, 331.205],
  ["M9", 39.776, 319.205],
  ["M9", 39.776, 325.205],
  ["M9", 39.776, 331.205],
  ["M9", 99.204, 69.205],
  ["M9", 99.204, 75.205],
  ["M9", 99.204, 81.205],
  ["M9", 89.776, 69.205],
  ["M9", 89.776, 75.205],
  ["M9", 89.776, 81.205],
  ["M9", 99.204, 169.205],
  ["M9", 99.204, 175.205],
  ["M9", 99.204, 181.205],
  ["M9", 89.776, 169.205],
  ["M9", 89.776, 175.205],
  ["M9", 89.776, 181.205],
  ["M9", 99.204, 269.205],
  ["M9", 99.204, 275.205],
  ["M9", 99.204, 281.205],
  ["M9", 89.776, 269.205],
  ["M9", 89.776, 275.205],
  ["M9", 89.776, 281.205],
  ["M9", 99.204, 369.205],
  ["M9", 99.204, 375.205],
  ["M9", 99.204, 381.205],
  ["M9", 89.776, 369.205],
  ["M9", 89.776, 375.205],
  ["M9", 89.776, 381.205],
  ["M9", 149.204, 19.205],
  ["M9", 149.204, 25.205],
  ["M9", 149.204, 31.205],
  ["M9", 139.776, 19.205],
  ["M9", 139.776, 25.205],
  ["M9", 139.776, 31.205],
  ["M9", 149.204, 119.205],
  ["M9", 149.204, 125.205],
  ["M9", 149.204, 131.205],
  ["M9", 139.776, 119.205],
  ["M9", 139.776, 125.205],
  ["M9", 139.776, 131.205],
  ["M9", 149.204, 219.205],
  ["M9", 149.204, 225.205],
  ["M9", 149.204, 231.205],
  ["M9", 139.776, 219.205],
  ["M9", 139.776, 225.205],
  ["M9", 139.776, 231.205],
  ["M9", 149.204, 319.205],
  ["M9", 149.204, 325.205],
  ["M9", 149.204, 331.205],
  ["M9", 139.776, 319.205],
  ["M9", 139.776, 325.205],
  ["M9", 139.776, 331.205],
  ["M9", 199.204, 69.205],
  ["M9", 199.204, 75.205],
  ["M9", 199.204, 81.205],
  ["M9", 189.776, 69.205],
  ["M9", 189.776, 75.205],
  ["M9", 189.776, 81.205],
  ["M9", 199.204, 169.205],
  ["M9", 199.204, 175.205],
  ["M9", 199.204, 181.205],
  ["M9", 189.776, 169.205],
  ["M9", 189.776, 175.205],
  ["M9", 189.776, 181.205],
  ["M9", 199.204, 269.205],
  ["M9", 199.204, 275.205],
  ["M9", 199.204, 281.205],
  ["M9", 189.776, 269.205],
  ["M9", 189.776, 275.205],
  ["M9", 189.776, 281.205],
  ["M9", 199.204, 369.205],
  ["M9", 199.204, 375.205],
  ["M9", 199.204, 381.205],
  ["M9", 189.776, 369.205],
  ["M9", 189.776, 375.205],
  ["M9", 189.776, 381.205],
  ["M9", 249.204, 19.205],
  ["M9", 249.204, 25.205],
  ["M9", 249.204, 31.205],
  ["M9", 239.776, 19.205],
  ["M9", 239.776, 25.205],
  ["M9", 239.776, 31.205],
  ["M9", 249.204, 119.205],
  ["M9", 249.204, 125.205],
  ["M9", 249.204, 131.205],
  ["M9", 239.776, 119.205],
  ["M9", 239.776, 125.205],
  ["M9", 239.776, 131.205],
  ["M9", 249.204, 219.205],
  ["M9", 249.204, 225.205],
  ["M9", 249.204, 231.205],
  ["M9", 239.776, 219.205],
  ["M9", 239.776, 225.205],
  ["M9", 239.776, 231.205],
  ["M9", 249.204, 319.205],
  ["M9", 249.204, 325.205],
  ["M9", 249.204, 331.205],
  ["M9", 239.776, 319.205],
  ["M9", 239.776, 325.205],
  ["M9", 239.776, 331.205],
  ["M9", 299.204, 69.205],
  ["M9", 299.204, 75.205],
  ["M9", 299.204, 81.205],
  ["M9", 289.776, 69.205],
  ["M9", 289.776, 75.205],
  ["M9", 289.776, 81.205],
  ["M9", 299.204, 169.205],
  ["M9", 299.204, 175.205],
  ["M9", 299.204, 181.205],
  ["M9", 289.776, 169.205],
  ["M9", 289.776, 175.205],
  ["M9", 289.776, 181.205],
  ["M9", 299.204, 269.205],
  ["M9", 299.204, 275.205],
  ["M9", 299.204, 281.205],
  ["M9", 289.776, 269.205],
  ["M9", 289.776, 275.205],
  ["M9", 289.776, 281.205],
  ["M9", 299.204, 369.205],
  ["M9", 299.204, 375.205],
  ["M9", 299.204, 381.205],
  ["M9", 289.776, 369.205],
  ["M9", 289.776, 375.205],
  ["M9", 289.776, 381.205],
  ["M9", 349.204, 19.205],
  ["M9", 349.204, 25.205],
  ["M9", 349.204, 31.205],
  ["M9", 339.776, 19.205],
  ["M9", 339.776, 25.205],
  ["M9", 339.776, 31.205],
  ["M9", 349.204, 119.205],
  ["M9", 349.204, 125.205],
  ["M9", 349.204, 131.205],
  ["M9", 339.776, 119.205],
  ["M9", 339.776, 125.205],
  ["M9", 339.776, 131.205],
  ["M9", 349.204, 219.205],
  ["M9", 349.204, 225.205],
  ["M9", 349.204, 231.205],
  ["M9", 339.776, 219.205],
  ["M9", 339.776, 225.205],
  ["M9", 339.776, 231.205],
  ["M9", 349.204, 319.205],
  ["M9", 349.204, 325.205],
  ["M9", 349.204, 331.205],
  ["M9", 339.776, 319.205],
  ["M9", 339.776, 325.205],
  ["M9", 339.776, 331.205],
  ["M9", 399.204, 69.205],
  ["M9", 399.204, 75.205],
  ["M9", 399.204, 81.205],
  ["M9", 389.776, 69.205],
  ["M9", 389.776, 75.205],
  ["M9", 389.776, 81.205],
  ["M9", 399.204, 169.205],
  ["M9", 399.204, 175.205],
  ["M9", 399.204, 181.205],
  ["M9", 389.776, 169.205],
  ["M9", 389.776, 175.205],
  ["M9", 389.776, 181.205],
  ["M9", 399.204, 269.205],
  ["M9", 399.204, 275.205],
  ["M9", 399.204, 281.205],
  ["M9", 389.776, 269.205],
  ["M9", 389.776, 275.205],
  ["M9", 389.776, 281.205],
  ["M9", 399.204, 369.205],
  ["M9", 399.204, 375.205],
  ["M9", 399.204, 381.205],
  ["M9", 389.776, 369.205],
  ["M9", 389.776, 375.205],
  ["M9", 389.776, 381.205],
]
sources.VSS = [
  ["M9", 44.776, 69.205],
  ["M9", 44.776, 75.205],
  ["M9", 44.776, 81.205],
  ["M9", 34.776, 69.205],
  ["M9", 34.776, 75.205],
  ["M9", 34.776, 81.205],
  ["M9", 44.776, 169.205],
  ["M9", 44.776, 175.205],
  ["M9", 44.776, 181.205],
  ["M9", 34.776, 169.205],
  ["M9", 34.776, 175.205],
  ["M9", 34.776, 181.205],
  ["M9", 44.776, 269.205],
  ["M9", 44.776, 275.205],
  ["M9", 44.776, 281.205],
  ["M9", 34.776, 269.205],
  ["M9", 34.776, 275.205],
  ["M9", 34.776, 281.205],
  ["M9", 44.776, 369.205],
  ["M9", 44.776, 375.205],
  ["M9", 44.776, 381.205],
  ["M9", 34.776, 369.205],
  ["M9", 34.776, 375.205],
  ["M9", 34.776, 381.205],
  ["M9", 94.776, 19.205],
  ["M9", 94.776, 25.205],
  ["M9", 94.776, 31.205],
  ["M9", 84.776, 19.205],
  ["M9", 84.776, 25.205],
  ["M9", 84.776, 31.205],
  ["M9", 94.776, 119.205],
  ["M9", 94.776, 125.205],
  ["M9", 94.776, 131.205],
  ["M9", 84.776, 119.205],
  ["M9", 84.776, 125.205],
  ["M9", 84.776, 131.205],
  ["M9", 94.776, 219.205],
  ["M9", 94.776, 225.205],
  ["M9", 94.776, 231.205],
  ["M9", 84.776, 219.205],
  ["M9", 84.776, 225.205],
  ["M9", 84.776, 231.205],
  ["M9", 94.776, 319.205],
  ["M9", 94.776, 325.205],
  ["M9", 94.776, 331.205],
  ["M9", 84.776, 319.205],
  ["M9", 84.776, 325.205],
  ["M9", 84.776, 331.205],
  ["M9", 144.776, 69.205],
  ["M9", 144.776, 75.205],
  ["M9", 144.776, 81.205],
  ["M9", 134.776, 69.205],
  ["M9", 134.776, 75.205],
  ["M9", 134.776, 81.205],
  ["M9", 144.776, 169.205],
  ["M9", 144.776, 175.205],
  ["M9", 144.776, 181.205],
  ["M9", 134.776, 169.205],
  ["M9", 134.776, 175.205],
  ["M9", 134.776, 181.205],
  ["M9", 144.776, 269.205],
  ["M9", 144.776, 275.205],
  ["M9", 144.776, 281.205],
  ["M9", 134.776, 269.205],
  ["M9", 134.776, 275.205],
  ["M9", 134.776, 281.205],
  ["M9", 144.776, 369.205],
  ["M9", 144.776, 375.205],
  ["M9", 144.776, 381.205],
  ["M9", 134.776, 369.205],
  ["M9", 134.776, 375.205],
  ["M9", 134.776, 381.205],
  ["M9", 194.776, 19.205],
  ["M9", 194.776, 25.205],
  ["M9", 194.776, 31.205],
  ["M9", 184.776, 19.205],
  ["M9", 184.776, 25.205],
  ["M9", 184.776, 31.205],
  ["M9", 194.776, 119.205],
  ["M9", 194.776, 125.205],
  ["M9", 194.776, 131.205],
  ["M9", 184.776, 119.205],
  ["M9", 184.776, 125.205],
  ["M9", 184.776, 131.205],
  ["M9", 194.776, 219.205],
  ["M9", 194.776, 225.205],
  ["M9", 194.776, 231.205],
  ["M9", 184.776, 219.205],
  ["M9", 184.776, 225.205],
  ["M9", 184.776, 231.205],
  ["M9", 194.776, 319.205],
  ["M9", 194.776, 325.205],
  ["M9", 194.776, 331.205],
  ["M9", 184.776, 319.205],
  ["M9", 184.776, 325.205],
  ["M9", 184.776, 331.205],
  ["M9", 244.776, 69.205],
  ["M9", 244.776, 75.205],
  ["M9", 244.776, 81.205],
  ["M9", 234.776, 69.205],
  ["M9", 234.776, 75.205],
  ["M9", 234.776, 81.205],
  ["M9", 244.776, 169.205],
  ["M9", 244.776, 175.205],
  ["M9", 244.776, 181.205],
  ["M9", 234.776, 169.205],
  ["M9", 234.776, 175.205],
  ["M9", 234.776, 181.205],
  ["M9", 244.776, 269.205],
  ["M9", 244.776, 275.205],
  ["M9", 244.776, 281.205],
  ["M9", 234.776, 269.205],
  ["M9", 234.776, 275.205],
  ["M9", 234.776, 281.205],
  ["M9", 244.776, 369.205],
  ["M9", 244.776, 375.205],
  ["M9", 244.776, 381.205],
  ["M9", 234.776, 369.205],
  ["M9", 234.776, 375.205],
  ["M9", 234.776, 381.205],
  ["M9", 294.776, 19.205],
  ["M9", 294.776, 25.205],
  ["M9", 294.776, 31.205],
  ["M9", 284.776, 19.205],
  ["M9", 284.776, 25.205],
  ["M9", 284.776, 31.205],
  ["M9", 294.776, 119.205],
  ["M9", 294.776, 125.205],
  ["M9", 294.776, 131.205],
  ["M9", 284.776, 119.205],
  ["M9", 284.776, 125.205],
  ["M9", 284.776, 131.205],
  ["M9", 294.776, 219.205],
  ["M9", 294.776, 225.205],
  ["M9", 294.776, 231.205],
  ["M9", 284.776, 219.205],
  ["M9", 284.776, 225.205],
  ["M9", 284.776, 231.205],
  ["M9", 294.776, 319.205],
  ["M9", 294.776, 325.205],
  ["M9", 294.776, 331.205],
  ["M9", 284.776, 319.205],
  ["M9", 284.776, 325.205],
  ["M9", 284.776, 331.205],
  ["M9", 344.776, 69.205],
  ["M9", 344.776, 75.205],
  ["M9", 344.776, 81.205],
  ["M9", 334.776, 69.205],
  ["M9", 334.776, 75.205],
  ["M9", 334.776, 81.205],
  ["M9", 344.776, 169.205],
  ["M9", 344.776, 175.205],
  ["M9", 344.776, 181.205],
  ["M9", 334.776, 169.205],
  ["M9", 334.776, 175.205],
  ["M9", 334.776, 181.205],
  ["M9", 344.776, 269.205],
  ["M9", 344.776, 275.205],
  ["M9", 344.776, 281.205],
  ["M9", 334.776, 269.205],
  ["M9", 334.776, 275.205],
  ["M9", 334.776, 281.205],
  ["M9", 344.776, 369.205],
  ["M9", 344.776, 375.205],
  ["M9", 344.776, 381.205],
  ["M9", 334.776, 369.205],
  ["M9", 334.776, 375.205],
  ["M9", 334.776, 381.205],
  ["M9", 394.776, 19.205],
  ["M9", 394.776, 25.205],
  ["M9", 394.776, 31.205],
  ["M9", 384.776, 19.205],
  ["M9", 384.776, 25.205],
  ["M9", 384.776, 31.205],
  ["M9", 394.776, 119.205],
  ["M9", 394.776, 125.205],
  ["M9", 394.776, 131.205],
  ["M9", 384.776, 119.205],
  ["M9", 384.776, 125.205],
  ["M9", 384.776, 131.205],
  ["M9", 394.776, 219.205],
  ["M9", 394.776, 225.205],
  ["M9", 394.776, 231.205],
  ["M9", 384.776, 219.205],
  ["M9", 384.776, 225.205],
  ["M9", 384.776, 231.205],
  ["M9", 394.776, 319.205],
  ["M9", 394.776, 325.205],
  ["M9", 394.776, 331.205],
  ["M9", 384.776, 319.205],
  ["M9", 384.776, 325.205],
  ["M9", 384.776, 331.205],
]
