# Ovada-ALPG chip, flat with its pad ring.
include = ["signoff/ovada.limits.toml", "signoff/ovada_common.toml"]
design = "design.json"
patience = 4

# The database judged, and the workload for power and IR. An earlier stage's database can be
# given with -D final=build/flow/STAGE.odb, and the shift workload with -D power_mode=shift
# -D power_workload=test=shift.
[vars]
final = "build/flow/6_final.odb"
power_mode = "func"
power_workload = "test=workload"

[files]
synth = "build/flow/1_synth.v"
odb = "$final"
gds = "build/flow/6_final.gds"

