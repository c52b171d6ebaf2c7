# Channel partition ldpc_channel, speed grade 2133 (core clock 1,066.7 MHz)
include = "signoff/ldpc_channel_2133.limits.toml"
design = "designs/ldpc_channel.json"

[files]
synth = "build/channel_2133/synth.v"
def = "build/channel_2133/final.def"
gds = "build/channel_2133/final.gds"

# Power and IR drop from the workload run with the bench's clock at the grade's period
[power]
workload = "test=workload +period_ns=0.9375"

[[mode]]
name = "func"
sdc = ["constraints/ldpc_channel_2133.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_channel_2133_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ldpc_channel_2133_capture.sdc"]

# Port budgets outside the partition. Sense ports face the die edge: 400 ps outside
# the top and 100 ps for the top's buffer and wire. Every other port faces the spine.
[[timing.port]]
name = "sns*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Memories: the behavioural models, and Liberty copies without the kit's placeholder power
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]
lib = { typical = "build/channel_2133/lib/fakeregfile_64x64.lib" }
gds = "build/channel_2133/lib/fakeregfile_64x64.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
lib = { typical = "build/channel_2133/lib/fakeregfile_128x64.lib" }
gds = "build/channel_2133/lib/fakeregfile_128x64.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]
lib = { typical = "build/channel_2133/lib/fakeram7_256x32.lib" }
gds = "build/channel_2133/lib/fakeram7_256x32.gds"

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, scan_mode = 0 }
stage = "layout"
reason = "the scan chains are stitched in the layout; the RTL ties scan_out low and reads neither scan_in nor scan_mode"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition's logic does not depend on scan mode; the port exists so that every partition and the top share one scan interface"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset from the top, asserted asynchronously and released through the partition's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "the same reset in scan shift, where the synchronizer's flops stay off the chains"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["capture"]
reason = "the same reset in scan capture, where the synchronizer's flops stay off the chains"
