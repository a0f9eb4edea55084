# Macros, inserted scan, port budgets of the shift mode, allowed structures
# and crossings, shared by both speed grades and their ECO variants. The modes
# and the scan ports' functional budget follow the grade, in the grade's file.

[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["model/macros/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# Shift mode keeps the port budgets of the 850 MHz grade at both grades (the
# tester shifts at 100 MHz), and scan ports get their own
[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "eng_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "cpl_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "cq_*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "llr_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Unit bench of the completion queue at its margins for queue places
[[extra_bench]]
top = "completion_margin_tb"
files = ["tb/completion_margin_tb.sv"]
plusargs = ["+test=places", "+test=flood +seed=3"]
timescale = "1ns/1ps"

# Directed cases on the top-level bench, at corners that its checks must allow
[[extra_bench]]
top = "narthex_cases_tb"
files = ["model/narthex_model.sv", "tb/narthex_stimulus.sv", "tb/narthex_seq_tb.sv", "tests/cases/narthex_cases_tb.sv"]
plusargs = ["+test=case +case=stalled_head", "+test=case +case=reset_edges"]
timescale = "1ns/1ps"

# Directed cases on a full ring and on both lanes at the record margin
[[extra_bench]]
top = "narthex_order_cases_tb"
files = ["model/narthex_model.sv", "tb/narthex_stimulus.sv", "tb/narthex_seq_tb.sv", "tests/cases/narthex_order_cases_tb.sv"]
plusargs = ["+test=case +case=blocked_ring", "+test=case +case=margin_lanes"]
timescale = "1ns/1ps"

# Reserved field of the engine context
[[allow]]
what = "constant_output"
names = ["eng_*_context[108]", "eng_*_context[109]", "eng_*_context[110]", "eng_*_context[111]", "eng_*_context[112]", "eng_*_context[113]", "eng_*_context[114]", "eng_*_context[115]", "eng_*_context[116]", "eng_*_context[117]", "eng_*_context[118]", "eng_*_context[119]", "eng_*_context[120]", "eng_*_context[121]", "eng_*_context[122]", "eng_*_context[123]", "eng_*_context[124]", "eng_*_context[125]", "eng_*_context[126]", "eng_*_context[127]"]
reason = "bits 127 to 108 of the engine context are reserved and driven low, as the interface specifies"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["time_gray"]
to = ["u_timebase.g_bit[*].u_sync.stage1"]
reason = "Gray-coded timebase from the modem timer; it advances at most once in two core cycles, so each bit has its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge", "u_ring_node.request"]
reason = "the two levels of the four-phase handshake between the ring node and the configuration registers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2"]
reason = "the ring node reads the core's synchronized reset as a level, to answer requests in place while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_data"]
to = ["u_regs.access_*"]
reason = "held stable from the rise of the request until the acknowledge is seen, and captured in the core only under the synchronized request"

# A core reset may answer a request again with status reset while the node
# captures the first answer, so the status may change at the capture edge.
# Each is therefore sampled into one register alone.
[[crossing]]
scheme = "qualified"
from = ["u_regs.response_status"]
to = ["u_ring_node.job_status*"]
reason = "set with the acknowledge and held while it is high, except that a core reset may set the reset bit then; sampled into the node's status flops alone, only under the synchronized acknowledge, and the send reads the captured status"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data"]
to = ["u_ring_node.answer_data*"]
reason = "set with the acknowledge and held until the next request, since the reset answer changes no data bit; captured into the node's answer register alone, only under the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1"]
modes = ["func"]
reason = "asynchronous core reset, synchronized for assertion and release"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1"]
modes = ["func"]
reason = "asynchronous ring reset, synchronized for assertion and release"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode the tester drives both resets straight from their pins, past the synchronizers, and holds them inactive while shifting"

