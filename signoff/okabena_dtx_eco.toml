# release 1.1: the clip monitor as an ECO on the final layout of release 1.0. The patched
# sources and their design file are made by make eco-src under build/eco.
include = ["signoff/okabena_dtx.limits.toml", "signoff/okabena_dtx.feed.toml", "signoff/okabena_dtx_eco.frozen.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/okabena_dtx.v"
def = "build/eco/pnr/8_clip.def"
gds = "build/eco/pnr/8_clip.gds"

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
model = ["build/eco/src/sim/fakeram_256x64.sv"]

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

# The cones of the four changed read bits, the five new flops and their two gates come to
# about 125 cells, and repair of the new paths adds a few buffers and delay cells. Only the old
# read cones of those bits can be left without load, about two dozen cells.
[[goal]]
figure = "cells_added"
max = 180

[[goal]]
figure = "cells_removed"
max = 40
