include = ["signoff/tenorite_cpf.limits.toml", "signoff/tenorite_cpf.common.toml"]
name = "tenorite_cpf-eco1"
design = "build/eco1/source/design.json"
patience = 3

[files]
synth = "build/eco1/synth/tenorite_cpf.v"
def = "build/eco1/final/tenorite_cpf.def"
gds = "build/eco1/final/tenorite_cpf.gds"
