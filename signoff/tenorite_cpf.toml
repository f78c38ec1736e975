include = ["signoff/tenorite_cpf.limits.toml", "signoff/tenorite_cpf.common.toml"]
# The bench copy with the test patches (make bench-source).
design = "build/bench/source/design.json"
patience = 3

[files]
synth = "build/flow/synth/tenorite_cpf.v"
def = "build/flow/final/tenorite_cpf.def"
gds = "build/flow/final/tenorite_cpf.gds"

# FAULTS
# The flow check runs on the placed design as it is, because a changed constraint file would rebuild synthesis and
# layout through the content stamps.
[[fault]]
patch = "tests/faults/unconstrained_output.patch"
needs = ["build/flow/layout/place.def"]
command = "make check-flow -o build/flow/layout/place.def"
says = "CHECK FAIL endpoints: Warning: There is 1 output port missing set_output_delay"
