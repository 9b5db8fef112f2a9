# Ovada-ALPG chip in test_mode 11, for the equivalence proof alone. With test_mode[0] held high
# and scan_en free, the final netlist must equal synthesis in modes 01 and 11, so the scan enable
# decode is shown to keep every SCE pin low in mode 11.
include = ["signoff/ovada.limits.toml", "signoff/ovada_common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[inserted]]
hold = { "test_mode[0]" = 1 }
ports = ["rtn_data*"]
stage = "layout"
reason = "the chains reuse the returned-data pads as scan inputs and are stitched after placement"
