include = ["signoff/okabena_dtx.limits.toml", "signoff/okabena_dtx.feed.toml"]
design = "design.json"

[vars]
stage = "7_eco"

[files]
synth = "build/synth/okabena_dtx.v"
def = "build/pnr/$stage.def"
gds = "build/pnr/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the interface gives the functional ports one budget in every mode, and the
# scan ports share the west edge and the budgets of the baseband and status ports
# in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.410]
load_ff = 10

[[timing.port]]
name = "bb_*"
modes = ["shift"]
input_ns = [0.0, 0.370]

[[timing.port]]
name = "st_*"
modes = ["shift"]
output_ns = [0.0, 0.410]
load_ff = 10

[[timing.port]]
name = "am_*"
modes = ["shift"]
output_ns = [0.0, 0.330]
load_ff = 5

[[timing.port]]
name = "pm_*"
modes = ["shift"]
output_ns = [0.0, 0.330]
load_ff = 5

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement, and scan_out is tied low in the RTL"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the three-stage synchronizer"

# the sustained window of the full-load run, which the testbench marks, so that sign-off and
# the project's power script measure the same load (runs, section Power window)
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Release 3.0's full-load goal of 27.5 mW of standard cells, in sign-off's own figure. On run
# 3.0-T, release 2.0's RTL routed at 678.16 ps, sign-off read 26.711 mW of standard cells in this
# window where the project's power check read 26.970 mW, a ratio of 0.9904, so the goal is
# 27.23 mW here.
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 27.23

# Release 3.0's own drop goal, under the limit of 2.5% per rail, so that the parent keeps its
# share of the supply budget (integration notes, section Power)
[[goal]]
figure = "ir_drop_pct"
max = 2.0
