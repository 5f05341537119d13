# Sign-off of the borrowing-rule ECO, made on the base routed database
include = ["signoff/cla.limits.toml", "signoff/cla_power_sources.toml", "build/eco1/frozen_except.toml"]
design = "build/eco1/design.json"
patience = 4

# Written by the physical ECO. synth is the patched RTL synthesised afresh, so equiv proves the changed
# database against the new function.
[files]
synth = "build/eco1/1_synth.v"
odb = "build/eco1/6_final.odb"
gds = "build/eco1/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cla_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cla_shift.sdc"]

# Macros and their behavioural models
[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# Reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "asynchronous reset inputs, synchronized on clk in cla_reset_sync"

# Scan added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# Allowed structures
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain crosses clock branches"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are word aligned, so AXI address bits 1:0 are ignored"

# The change adds no flop, so the clock tree keeps its sinks, and the patch's new cells go into free sites with every
# base cell locked, so no start cell moves. The old fit gates that the patch sweeps are the only start cells that go:
# the patch writes their names to build/eco1/frozen_except.toml, included above as the exceptions of [frozen].
[frozen]
start = "build/flow/6_final.odb"
keep = ["pins", "outline", "clock_tree", "placement"]
reason = "functional ECO on the base database: new cells only in free sites"

# Cell budget of the specification for each functional ECO
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 400

# The base fit rule in the ECO sources must fail the bench case of the change
[[fault]]
name = "fit_rule"
build = "cp rtl/cla_pkg.sv build/eco1/src/rtl/cla_pkg.sv"
fails = "bench:run/test=review"

# Hand-off views of the ECO database, built by make views-eco1 and committed by make views-commit-eco1
[[rebuilt]]
committed = "views/eco1/cla.lef"
built = "build/eco1/views/cla.lef"

[[rebuilt]]
committed = "views/eco1/cla_slow.lib"
built = "build/eco1/views/cla_slow.lib"

[[rebuilt]]
committed = "views/eco1/cla_typical.lib"
built = "build/eco1/views/cla_typical.lib"

[[rebuilt]]
committed = "views/eco1/cla_fast.lib"
built = "build/eco1/views/cla_fast.lib"

[[rebuilt]]
committed = "views/eco1/cla_func.sdc"
built = "build/eco1/views/cla_func.sdc"

[[rebuilt]]
committed = "views/eco1/cla_shift.sdc"
built = "build/eco1/views/cla_shift.sdc"
