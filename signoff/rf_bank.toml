include = "signoff/rf_bank.limits.toml"
design = "designs/rf_bank.json"

[files]
synth = "build/rf_bank/synth.v"
odb = "build/rf_bank/final.odb"
gds = "build/rf_bank/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["views/fakeram_256x64.v"]
