# Detailed routing after the timing ECO

source $::env(FLOW_DIR)/scripts/load.tcl
read_views
read_db $::env(RESULTS)/$::env(STAGE_INPUT).odb
set block [ord::get_db_block]

# The detailed router cannot read back its own wires at macro and pad pins (DRT-1010, a
# non-orthogonal wire), and on the whole design it saw 320,000 violations in the old wires. The
# signal wires are therefore taken off and the design is routed again along its global routes.
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "Signal wires taken off: $cleared nets"

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_rows_filled

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
detailed_route -output_drc $::env(RESULTS)/$::env(STAGE_OUTPUT)_drc.rpt -droute_end_iter 64 -verbose 1

write_db $::env(RESULTS)/$::env(STAGE_OUTPUT).odb
