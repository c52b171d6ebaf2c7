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
from = ["tck"]
reason = "TAP requests and its reset reach clk through two-flop synchronizers"
