include = ["signoff/tenorite_cpf.limits.toml", "signoff/tenorite_cpf.common.toml"]
name = "tenorite_cpf-eco1"
design = "build/eco1/source/design.json"
patience = 3

[files]
synth = "build/eco1/synth/tenorite_cpf.v"
def = "build/eco1/flow/final/tenorite_cpf.def"
gds = "build/eco1/flow/final/tenorite_cpf.gds"

# START
# The routed layout of release 1.2, as its sign-off read it.
[frozen]
start = "build/flow/final/tenorite_cpf.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["FILLER_*", "u_registers.event_number*"]
reason = "fillers are taken out where a new cell needs their sites and refilled around it; the 16 trailer event-number registers are new sinks of the counters' clock gate"

# TARGETS OF ECO 1
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000

[[goal]]
figure = "setup_slack_ns"
min = 0.025

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "power_mw"
max = 22.0
