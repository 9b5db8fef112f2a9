# Ovada-ALPG chip, release 1.3.1: the released chip (release 1.0.4) after the metal-only ECO of
# release 1.3, which enables a compare only while a pattern runs (release 1.1), keeps a FIFO error
# raised in the decode cycle of a write of 1 to STATUS bit 4 (release 1.2), and lets the receive
# FIFO's write pointer run up to its clear during a receive reset (release 1.3).
include = ["signoff/ovada_eco.limits.toml", "signoff/ovada_common.toml"]
design = "build/eco/src/design.json"
patience = 4

# The database judged, and the workload for power and IR. The bench runs read the patched copy's
# cases, and a run is named after its plusargs with the last part of each path, so the workloads
# are named "test=workload,cases=cases" and "test=shift,cases=cases".
[vars]
final = "build/eco/7_final.odb"
power_mode = "func"
power_workload = "test=workload,cases=cases"

# The equivalence proof starts from the patched RTL's own synthesis.
[files]
synth = "build/eco/1_synth.v"
odb = "$final"
gds = "build/eco/7_final.gds"

# Everything but the touched nets' metal is held to the released database. The ECO routes signals
# on Metal2 to Metal5 only, so the two top metals and their vias cannot change. The buffered copy
# of running that the change taps runs on Metal5, and its new route changes Metal5 and Via4.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.3.1 is a metal-only change of the released chip: three spare gates and one spare tie cell are connected and their nets routed"

# The ECO's own targets: no cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Scan chains are stitched after placement. The SCE pins take scan_en decoded with test_mode at 10,
# so holding test_mode[1] low puts every scan flip-flop on its D input with scan_en free, and the
# comparison covers modes 00 and 01. Mode 11 is proved with a configuration of its own,
# ovada_eco_mode11.toml.
[[inserted]]
hold = { "test_mode[1]" = 0 }
ports = ["rtn_data*"]
stage = "layout"
reason = "the chains reuse the returned-data pads as scan inputs and are stitched after placement"
