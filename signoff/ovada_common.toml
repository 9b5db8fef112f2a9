# Ovada-ALPG chip: settings that the released chip and its ECO share

# Pad cells' timing views
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes, one SDC set selected by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["flow/constraints/ovada.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/ovada.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ovada.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/ovada.sdc"]

# SRAM bench models with stuck-at injection for the self-test runs
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v", "tb/models/bench_sram_array.v"]

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_1024x16_c2_bm_bist.v", "tb/models/bench_sram_array.v"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v", "tb/models/bench_sram_array.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v", "tb/models/bench_sram_array.v"]

# Activity is counted over the window that the workload prints: the whole march in functional
# mode, and the second full load of random fill in shift.
[power]
workload = "$power_workload"
mode = "$power_mode"
from_ns = "power_start_ns"
to_ns = "power_end_ns"

# Clock-domain crossings (interface specification, Clocks and resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fail.u_fifo.write_gray", "u_core.u_fail.u_fifo.core_clear", "u_core.u_fail.u_fifo.rx_clear", "u_core.u_ring.core_toggle", "u_core.u_ring.ring_toggle"]
reason = "receive FIFO write pointer in Gray code, the FIFO clear handshake and the ring request and answer toggles, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_fail.u_fifo.storage"]
to = ["u_core.u_fail.u_fifo.read_data"]
reason = "FIFO words are read only once the synchronized write pointer shows them written, two core cycles after they were stored"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.ring_write", "u_core.u_ring.ring_wdata", "u_core.u_ring.ring_addr"]
to = ["u_core.u_ring.req_write", "u_core.u_ring.req_wdata", "u_core.u_ring.req_addr"]
reason = "ring request fields are held from the request toggle until its answer, and the core loads them when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.core_status", "u_core.u_ring.core_rdata"]
to = ["u_core.u_ring.frame", "u_core.u_ring.ring_status"]
reason = "answer status and read data are held by the core until the next request, and the ring side loads them when the synchronized answer toggle changes"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rx_n", "rst_ring_n"]
to = ["u_core.u_clocking.u_core_reset_sync.u_sync.stage1", "u_core.u_clocking.u_rx_reset_sync.u_sync.stage1", "u_core.u_clocking.u_ring_reset_sync.u_sync.stage1"]
reason = "each reset pin is synchronized in its own domain before use"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clocking.u_ring_reset_sync.u_sync.stage2"]
to = ["u_core.u_ring.u_ring_reset_sync.stage1"]
reason = "the ring domain's reset is synchronized again into the core domain, where the ring's core-side registers are cleared with it"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_core.u_clocking.phase"]
reason = "the shift-phase counter alone is cleared straight from the pin, so that the first shift edge after reset is group 0's; it only counts in shift, where the tester holds the pin"

# Output pads into the board
# The kit's output pad allows 0.7 to 2.6 pF and 1.2 ns at its pad pin, below any tester board's
# load; the specification times every output into 10 pF, which the pad's tables reach.
[[timing.macro_pin]]
name = ["u_pad_pat_addr_*/pad", "u_pad_pat_data_*/pad", "u_pad_pat_strobe_*/pad", "u_pad_pat_clk/pad", "u_pad_fail_flag/pad", "u_pad_ring_sdo/pad"]
reason = "output pads drive the 10 pF board load of the specification, inside the range of their delay tables"
