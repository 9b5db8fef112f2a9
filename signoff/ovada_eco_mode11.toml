# Release 1.3 in test_mode 11, for the equivalence proof alone, as for the released chip
include = ["signoff/ovada_eco.limits.toml", "signoff/ovada_common.toml"]
design = "build/eco/src/design.json"
patience = 4

[files]
synth = "build/eco/1_synth.v"
odb = "build/eco/7_final.odb"
gds = "build/eco/7_final.gds"

[[inserted]]
hold = { "test_mode[0]" = 1 }
ports = ["rtn_data*"]
stage = "layout"
reason = "the chains reuse the returned-data pads as scan inputs and are stitched after placement"
