include = "signoff/ipfb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ipfb/synth.v"
odb = "build/ipfb/final.odb"
gds = "build/ipfb/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ipfb.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipfb.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chained in the layout flow, and the root gate's test enable is test_mode"

# the specification budgets the scan ports in shift mode only. In functional mode scan_en = 0 holds every
# chain in capture, so the ports carry no data; they are timed at the mean clock arrival with half the core
# period outside, as the SDC sets
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# signoff/ipfb-idle.toml is run with -D power_run=test=sleep for the idle figure
[vars]
power_run = "test=workload"

[power]
workload = "$power_run"
mode = "func"

# crossings

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.write_gray", "g_lane[*].u_lane_rx.write_pointer[5]"]
reason = "write Gray pointers from each lane to deskew; the top Gray bit equals the top bit of the binary count, and synthesis keeps one register for both"

[[crossing]]
scheme = "synchroniser"
from = ["u_deskew.read_gray"]
reason = "read Gray pointers from deskew back to each lane"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.activity", "g_lane[*].u_rx_reset_sync.u_sync.g_bit[*].second_stage"]
reason = "lane activity and each lane's reset state, levels that wake the core on the ungated branch"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_clock_control.core_reset_n"]
reason = "the stretched core reset state, a level seen by every lane and by the register interface"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.core_request", "u_core_regs.acknowledge", "u_core_regs.irq"]
reason = "four-phase request and acknowledge levels, both reset to 0, and the interrupt level"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.core_write", "u_apb_regs.core_address", "u_apb_regs.core_write_data"]
reason = "held stable from before the request rises until the acknowledge is seen, and sampled after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.read_data", "u_core_regs.error"]
reason = "held from before the acknowledge rises until the request drops, and sampled after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "presetn", "rx_rst_n*"]
reason = "each raw reset reaches only the two-flop synchronizer of its own domain"

# structure

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave decodes in the setup phase and answers in the access phase that always follows it, so the enable carries nothing it needs"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register has bits above 15"

# faults that the project's own checks must catch

[[fault]]
patch = "tests/faults/stream_flags_reset.patch"
command = "make four-state"
says = "FOUR-STATE FAIL"

[[fault]]
patch = "tests/faults/stream_valid_reset.patch"
command = "make four-state"
says = "FOUR-STATE FAIL"

[[fault]]
patch = "tests/faults/apb_ready_reset.patch"
command = "make four-state"
says = "FOUR-STATE FAIL"
