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
# with 5 um between them and 2 um from the core fill 37 um of the 40 um between core and pads. The
# north and south sides are TopMetal2, where lines wider than 5 um that run side by side for more
# than 50 um need 5 um of space (the kit's rule TM2.bR); the pads' own TopMetal2 ends 47.5 um
# inside their core edge.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 15.0 -spacings 5.0 -core_offsets 2.0

# Standard-cell rails and straps
# Metal5 runs along the Metal1 rails, so each Metal5 strap lies exactly over a rail of its own net.
# The rails alternate every 3.78 um row, starting with VSS at the core's lower edge. VSS straps
# therefore sit four rows up (15.12 um) and VDD straps nine rows above them (34.02 um).
# pdngen joins parallel shapes over their whole overlap, and a Via1 to Via4 array along a full
# rail would close Metal2 to Metal4 over it, so the cuts are split into single stacks 15.12 um
# apart.
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch 75.6 -offset 15.12 -spacing 32.42
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 Metal5} \
    -split_cuts {Metal2 15.12 Metal3 15.12 Metal4 15.12 Metal5 15.12}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grids
# The supply pins VDD!, VDDARRAY! and VSS! run upright on Metal4 over the full macro height. Metal5
# straps cross them every 40 um and meet the TopMetal1 straps that pass over the macros.
define_pdn_grid -name sram -macro -cells $sram_masters -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Supply pads to the core ring
# connect_to_pads joined only some pads, and its stubs stood 2 um from our straps (TM2.b), so every
# core supply pad gets a strap of its own here, at most 28 um wide to stay under the 30 um above
# which the kit wants slits.
# In the pad the core rails run along its inner edge: VSS on TopMetal1 from 2 to 20 um deep, VDD
# behind it on TopMetal1 and on TopMetal2 (23.5 to 38.5 um deep, 7.5 um in from each side). A
# VDD strap therefore takes the TopMetal2 pin, where no VSS metal lies, and a VSS strap the
# TopMetal1 pin. The VDD ring is the outer one, so its straps cross nothing. A VSS strap crosses
# the VDD ring side on the other top metal: TopMetal1 from the north and south pads, and
# TopMetal2 from the east and west pads, where it takes the pin through TopVia2 cuts. Straps
# land on a ring side of the other top metal through an array of TopVia2 cuts.
# The grid's straps run out to the rings on both top metals, so a pad strap can meet one of
# either net on its own layer. Each pad strap is therefore laid in the widest stretch of its pin
# that keeps clear of them, and only the ring side that it lands on may touch it.
set tech [ord::get_db_tech]
set via_rule [$tech findViaGenerateRule viagen67]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set cut_layer [$tech findLayer TopVia2]
set die [$block getDieArea]
set core [$block getCoreArea]
set um [$block getDbUnitsPerMicron]

proc ring_sides {net layer} {
    set sides {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getWireShapeType] eq "RING" && [$wire getTechLayer] eq $layer} {
                lappend sides $wire
            }
        }
    }
    return $sides
}

proc via_array {swire name x0 y0 x1 y1} {
    global block via_rule top1 top2 cut_layer um
    set cut [expr {round(0.9 * $um)}]
    set space [expr {round(1.06 * $um)}]
    set enclosure [expr {round(0.55 * $um)}]
    set columns [expr {(($x1 - $x0) - 2 * $enclosure - $cut) / ($cut + $space) + 1}]
    set rows [expr {(($y1 - $y0) - 2 * $enclosure - $cut) / ($cut + $space) + 1}]
    if {$columns < 1 || $rows < 1} {
        stage_error "no room for cuts in $name ([expr {$x1 - $x0}] by [expr {$y1 - $y0}] nm)"
    }
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule $via_rule
    set params [odb::dbViaParams]
    $params setBottomLayer $top1
    $params setCutLayer $cut_layer
    $params setTopLayer $top2
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing $space
    $params setYCutSpacing $space
    $params setXBottomEnclosure $enclosure
    $params setYBottomEnclosure $enclosure
    $params setXTopEnclosure $enclosure
    $params setYTopEnclosure $enclosure
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $via setViaParams $params
    odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
}

# Widest stretch of [low, high] along the strap that no shape of the nets on the strap's layer
# comes within clearance of across [across0, across1]; upright straps run in y, so the stretch
# is in x. A shape that spans the whole stretch is passed over, because it is the ring side or
# grid strap that the strap or its cuts land on.
proc free_span {nets layer low high across0 across1 upright clearance} {
    global um
    set clearance [expr {round($clearance * $um)}]
    set taken {}
    foreach net $nets {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} {
                    set via [$wire getTechVia]
                    if {$via eq "NULL"} {
                        set via [$wire getBlockVia]
                    }
                    if {[$via getBottomLayer] ne $layer && [$via getTopLayer] ne $layer} continue
                } elseif {[$wire getTechLayer] ne $layer} {
                    continue
                }
                if {$upright} {
                    lassign [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]] w0 w1 c0 c1
                } else {
                    lassign [list [$wire yMin] [$wire yMax] [$wire xMin] [$wire xMax]] w0 w1 c0 c1
                }
                if {$c1 <= $across0 - $clearance || $c0 >= $across1 + $clearance} continue
                if {$w1 <= $low - $clearance || $w0 >= $high + $clearance} continue
                if {$w0 <= $low && $w1 >= $high} continue
                lappend taken [list [expr {$w0 - $clearance}] [expr {$w1 + $clearance}]]
            }
        }
    }
    set best [list $low $low]
    set start $low
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span t0 t1
        if {$t0 - $start > [lindex $best 1] - [lindex $best 0]} {
            set best [list $start $t0]
        }
        set start [expr {max($start, $t1)}]
    }
    if {$high - $start > [lindex $best 1] - [lindex $best 0]} {
        set best [list $start $high]
    }
    return $best
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set strap_limit [expr {round(28.0 * $um)}]
set strap_least [expr {round(12.0 * $um)}]
set pad_straps 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_IOPadVdd"} {
        set net $vdd
        set margin [expr {round(7.5 * $um)}]
        set pin_near [expr {round(23.5 * $um)}]
        set pin_far [expr {round(38.5 * $um)}]
    } elseif {$master eq "sg13g2_IOPadVss"} {
        set net $vss
        set margin [expr {round(5.0 * $um)}]
        set pin_near [expr {round(2.0 * $um)}]
        set pin_far [expr {round(18.0 * $um)}]
    } else {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] > [$core yMax]} {
        set side north
    } elseif {[$box yMax] < [$core yMin]} {
        set side south
    } elseif {[$box xMin] > [$core xMax]} {
        set side east
    } else {
        set side west
    }
    set upright [expr {$side eq "north" || $side eq "south"}]
    if {$upright} {
        set ring_layer $top2
        set x0 [expr {[$box xMin] + $margin}]
        set x1 [expr {[$box xMax] - $margin}]
    } else {
        set ring_layer $top1
        set y0 [expr {[$box yMin] + $margin}]
        set y1 [expr {[$box yMax] - $margin}]
    }
    if {$net eq $vdd || !$upright} {
        set strap_layer $top2
    } else {
        set strap_layer $top1
    }
    set sides [ring_sides $net $ring_layer]

    # The ring side facing the pad, taken where it runs along the whole pin, since a side can be
    # cut into pieces
    set target ""
    foreach wire $sides {
        switch $side {
            north { set facing [expr {[$wire yMin] > [$core yMax]}] }
            south { set facing [expr {[$wire yMax] < [$core yMin]}] }
            east  { set facing [expr {[$wire xMin] > [$core xMax]}] }
            west  { set facing [expr {[$wire xMax] < [$core xMin]}] }
        }
        if {$upright} {
            set along [expr {[$wire xMin] <= $x0 && [$wire xMax] >= $x1}]
        } else {
            set along [expr {[$wire yMin] <= $y0 && [$wire yMax] >= $y1}]
        }
        if {$facing && $along} {
            set target $wire
        }
    }
    if {$target eq ""} {
        stage_error "no [$net getName] ring side runs along the pin of [$inst getName]"
    }

    # Strap from the pin to the far edge of the ring side, and the pin's stretch of it
    switch $side {
        north {
            lassign [list [$target yMin] [expr {[$box yMin] + $pin_far}]] y0 y1
            lassign [list [expr {[$box yMin] + $pin_near}] $y1] pin_y0 pin_y1
        }
        south {
            lassign [list [expr {[$box yMax] - $pin_far}] [$target yMax]] y0 y1
            lassign [list $y0 [expr {[$box yMax] - $pin_near}]] pin_y0 pin_y1
        }
        east {
            lassign [list [$target xMin] [expr {[$box xMin] + $pin_far}]] x0 x1
            lassign [list [expr {[$box xMin] + $pin_near}] $x1] pin_x0 pin_x1
        }
        west {
            lassign [list [expr {[$box xMax] - $pin_far}] [$target xMax]] x0 x1
            lassign [list $x0 [expr {[$box xMax] - $pin_near}]] pin_x0 pin_x1
        }
    }

    # Clear stretch of the pin, cut to the slit limit about its middle
    if {$upright} {
        lassign [free_span [list $vdd $vss] $strap_layer $x0 $x1 $y0 $y1 1 2.5] low high
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
        lassign [free_span [list $vdd $vss] $strap_layer $y0 $y1 $x0 $x1 0 2.5] low high
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$high - $low < $strap_least} {
        stage_error "only [expr {($high - $low) / double($um)}] um of the pin of [$inst getName] is clear of the grid"
    }
    if {$high - $low > $strap_limit} {
        set low [expr {min(max($low, $middle - $strap_limit / 2), $high - $strap_limit)}]
        set high [expr {$low + $strap_limit}]
    }
    if {$upright} {
        lassign [list $low $high] x0 x1
    } else {
        lassign [list $low $high] y0 y1
    }

    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $strap_layer $x0 $y0 $x1 $y1 STRIPE
    if {$strap_layer ne $ring_layer} {
        # Cuts go only where no core strap of the grid crosses the ring, whose own cuts are there
        if {$upright} {
            lassign [free_span $net $strap_layer $x0 $x1 [$target yMin] [$target yMax] 1 2.0] span0 span1
            via_array $swire "pad_via_[$inst getName]" $span0 [$target yMin] $span1 [$target yMax]
        } else {
            lassign [free_span $net $strap_layer $y0 $y1 [$target xMin] [$target xMax] 0 2.0] span0 span1
            via_array $swire "pad_via_[$inst getName]" [$target xMin] $span0 [$target xMax] $span1
        }
    }
    if {$net eq $vss && !$upright} {
        via_array $swire "pin_via_[$inst getName]" $pin_x0 $y0 $pin_x1 $y1
    }
    incr pad_straps
}
puts "Supply pad straps: $pad_straps"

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
