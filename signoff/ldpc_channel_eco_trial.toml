# Channel partition ldpc_channel after the trial metal-only ECO (two spare inverters in series)
include = "signoff/ldpc_channel.limits.toml"
design = "designs/ldpc_channel.json"

# The failing variants of the trial are judged from their own folders (-D eco=...)
[vars]
eco = "build/eco_trial"

[files]
synth = "build/channel/synth.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

# The start is the copy of the routed partition that the trial was built from, which make
# refreshes whenever the routed partition changes.
[frozen]
start = "build/eco_trial/released/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only ECO changes wires and vias of the nets that its edit list names and nothing else: the base layers, every cell's place, the pins and their order, the outline and the clock tree stay as released, and the partition never reaches M7 to M9"

# The trial's edit list changes four nets: the net that takes the first inverter, the two
# new nets behind the inverters, and cluster c01's tie net, which loses their inputs.
[[goal]]
figure = "nets_rerouted"
min = 4
max = 4

[[mode]]
name = "func"
sdc = ["constraints/ldpc_channel.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_channel_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ldpc_channel_capture.sdc"]

# Port budgets outside the partition, as for the released partition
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

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]
lib = { typical = "build/channel/lib/fakeregfile_64x64.lib" }
gds = "build/channel/lib/fakeregfile_64x64.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
lib = { typical = "build/channel/lib/fakeregfile_128x64.lib" }
gds = "build/channel/lib/fakeregfile_128x64.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]
lib = { typical = "build/channel/lib/fakeram7_256x32.lib" }
gds = "build/channel/lib/fakeram7_256x32.gds"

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
