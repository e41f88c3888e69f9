include = "signoff/operand_collector.limits.toml"
design = "designs/operand_collector.json"

[files]
synth = "build/operand_collector/synth.v"
odb = "build/operand_collector/final.odb"
gds = "build/operand_collector/final.gds"
