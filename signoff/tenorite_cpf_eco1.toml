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
# The start cells that the patch leaves dead, as make eco1-removed prints them from the ECO stage's log: the trailer
# field's multiplexers and the counters' old next-state gates, whose loads the patch's copies took over, and one hold
# cell on a counter input that a copy now drives. The new registers are new sinks of the counters' clock gate.
except = [
    "_157588_",
    "_151115_",
    "_152219_",
    "_152221_",
    "_151117_",
    "_152223_",
    "_152225_",
    "_152227_",
    "_152229_",
    "_152231_",
    "_152233_",
    "_152235_",
    "_151119_",
    "_151121_",
    "_151123_",
    "_151125_",
    "_157660_",
    "_151503_",
    "_152418_",
    "_152419_",
    "_157661_",
    "_152420_",
    "_152421_",
    "_152422_",
    "_152423_",
    "_152424_",
    "_152425_",
    "_152426_",
    "_151504_",
    "_151505_",
    "_151258_",
    "_151506_",
    "_151113_",
    "_151114_",
    "_152218_",
    "_152220_",
    "_151116_",
    "_152222_",
    "_152224_",
    "_152226_",
    "_152228_",
    "_152230_",
    "_152232_",
    "_152234_",
    "_151118_",
    "_151120_",
    "_151122_",
    "_151124_",
    "_129273_",
    "_128827_",
    "_129274_",
    "_129275_",
    "hold8132",
    "_129276_",
    "_129277_",
    "_129278_",
    "_129279_",
    "_129280_",
    "_129281_",
    "_129282_",
    "_142619_",
    "_128658_",
    "_142620_",
    "_128660_",
    "_125119_",
    "_125160_",
    "_125167_",
    "_125169_",
    "_148277_",
    "_156272_",
    "_139882_",
    "_156283_",
    "_125128_",
    "_138689_",
    "_160121_",
    "_160128_",
    "_142792_",
    "_147923_",
    "_147925_",
    "_143922_",
    "_129233_",
    "_124623_",
    "_128652_",
    "_124675_",
    "_138752_",
    "_124677_",
    "_148307_",
    "_148233_",
    "_148308_",
    "_148309_",
    "_124679_",
    "_124686_",
    "_124391_",
    "_139667_",
    "_148283_",
    "_124393_",
    "_124400_",
    "_124403_",
    "_124406_",
    "_124408_",
    "_128828_",
    "_103109_",
    "_128517_",
    "_128518_",
    "_128659_",
    "_125126_",
    "_103416_",
    "_102426_",
    "_103431_",
    "_124405_",
    "u_registers.event_number*",
    "eco1_clock_leaf*",
]
reason = "gates whose outputs drive nothing once the patch's cones drive their loads, each listed by the ECO stage with its output net; the 16 trailer event-number registers of the patch join the EVENTS clock gate's tree, on its leaves or on leaf buffers of their own"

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

# Clock skew over all clk pins, at most 35 ps: the sign-off's figure leaves out the macros' pins, which our tree check
# (make tree-checks) adds.
[[goal]]
figure = "clock_skew_ns"
max = 0.035

[[goal]]
figure = "setup_slack_ns"
min = 0.025

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "power_mw"
max = 22.0
