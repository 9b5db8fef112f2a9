# Core ring, standard-cell grid and SRAM grids

source $::env(FLOW_DIR)/scripts/load.tcl
load_stage $::env(RESULTS)/2_2_scan.odb

set block [ord::get_db_block]

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring
# About 120 mA enters through six VDD pads, 20 mA each. With a pad every 1450 um of ring on average,
# a segment carries at most 10 mA towards its midpoint, falling to zero there, so its drop is
# I * R / 2. A 15 um TopMetal2 side (0.0145 ohm/sq) gives 0.0145 * 725 / 15 = 0.70 ohm and 3.5 mV,
# and the TopMetal1 sides (0.021 ohm/sq) 5.1 mV, against 19 mV for the whole drop. Two 15 um rings
# with 4 um between them and 2 um from the core fill 36 um of the 40 um between core and pads.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 15.0 -spacings 4.0 -core_offsets 2.0 \
    -connect_to_pads -connect_to_pad_layers {TopMetal1 TopMetal2}

# Standard-cell rails and straps
# The rails reach TopMetal1 through via stacks where its straps cross them. Metal5 straps over the
# logic left bands of rails next to each strap that pdngen could not join (PDN-0179), so Metal5
# carries supply only over the SRAMs and stays free for signals elsewhere.
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grids
# The supply pins VDD!, VDDARRAY! and VSS! run upright on Metal4 over the full macro height. Metal5
# straps cross them every 40 um and meet the TopMetal1 straps that pass over the macros.
define_pdn_grid -name sram -macro -cells $sram_masters -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Supply checks
# Every supply pin of every instance must be on a net, and each core net must reach every pin
# through the grid.
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            puts "Error: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    stage_error "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::env(RESULTS)/2_3_pdn_$net.rpt} message]} {
        stage_error "grid check of $net: $message"
    }
}

write_db $::env(RESULTS)/2_3_pdn.odb
