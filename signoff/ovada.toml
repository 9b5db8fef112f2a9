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

# Scan chains are stitched after placement. The SCE pins take scan_en decoded with test_mode at 10,
# so holding test_mode[1] low puts every scan flip-flop on its D input with scan_en free, and the
# comparison covers modes 00 and 01. Mode 11 is proved with a configuration of its own,
# ovada_mode11.toml.
[[inserted]]
hold = { "test_mode[1]" = 0 }
ports = ["rtn_data*"]
stage = "layout"
reason = "the chains reuse the returned-data pads as scan inputs and are stitched after placement"
