# Scan chains stitched by location inside each shift group

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/scan_groups.tcl
source $::env(FLOW_DIR)/scripts/trees.tcl
load_stage $::env(RESULTS)/3_1_gpl.odb slow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pad_core_net {port pin} {
    set bterm [[ord::get_db_block] findBTerm $port]
    foreach iterm [[$bterm getNet] getITerms] {
        set pad_pin [[$iterm getInst] findITerm $pin]
        if {[[$iterm getMTerm] getName] eq "pad" && $pad_pin ne "NULL"} {
            return [$pad_pin getNet]
        }
    }
    stage_error "port $port reaches no pad"
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers by group and domain
# Inside a group the receive-side and ring-side registers are taken first, each as one run, so a
# chain crosses from one functional domain to another at most once per domain.
set registers [scan_registers]
foreach group {0 1 2 3} {
    set by_group($group) {}
}
foreach inst $registers {
    set group [clock_group $inst]
    if {$group < 0} {
        stage_error "[$inst getName] is under no group clock gate"
    }
    lappend by_group($group) $inst
}

proc register_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach candidate [$net getITerms] {
            if {![$candidate isOutputSignal]} continue
            set source [$candidate getInst]
            set name [$source getName]
            if {[string match *u_rx_clock_mux* $name]} { return 0 }
            if {[string match *u_ring_clock_mux* $name]} { return 1 }
            if {[string match *u_grp_gate* $name]} { return 2 }
            set master [[$source getMaster] getName]
            if {[string match sg13g2_*lgcp* $master]} {
                set net [[$source findITerm CLK] getNet]
            } else {
                set net [[$source findITerm A] getNet]
            }
            break
        }
    }
    return 2
}

# Serpentine order
# Bands of 40 um are walked west to east and east to west in turn, so consecutive registers of a
# chain are neighbours and each chain covers a compact part of the group's region.
set band [expr {round(40.0 * $dbu)}]
proc serpentine_key {inst} {
    global band
    lassign [inst_centre $inst] x y
    set row [expr {$y / $band}]
    if {$row % 2} {
        set x [expr {-$x}]
    }
    return [list $row $x]
}

proc serpentine_compare {a b} {
    lassign $a domain_a row_a x_a
    lassign $b domain_b row_b x_b
    foreach {first second} [list $domain_a $domain_b $row_a $row_b $x_a $x_b] {
        if {$first < $second} { return -1 }
        if {$first > $second} { return 1 }
    }
    return 0
}

# Chain tails
# Chain c of group g (c = 4g to 4g+3) runs from rtn_data[c] to the pad register of pat_data[c],
# which the RTL clocks from group g so that it can be the chain's last register.
# Placement may have buffered the pad net, so the driver is traced back through buffers.
proc net_driver {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

for {set chain 0} {$chain < 16} {incr chain} {
    set tail [net_driver [pad_core_net "pat_data\[$chain\]" c2p]]
    if {$tail eq "" || [lsearch -exact $registers $tail] < 0} {
        stage_error "pat_data\[$chain\] is not driven by a scan register"
    }
    set group [expr {$chain / 4}]
    if {[clock_group $tail] != $group} {
        stage_error "the pad register of pat_data\[$chain\] is not in group $group"
    }
    set chain_tail($chain) $tail
    set position [lsearch -exact $by_group($group) $tail]
    set by_group($group) [lreplace $by_group($group) $position $position]
}

set scan_enables {}
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set scan_delay_cells 12
set table [open $::env(RESULTS)/scan_chains.tsv w]
puts $table "chain\tgroup\tposition\tinstance"
foreach group {0 1 2 3} {
    set keyed {}
    foreach inst $by_group($group) {
        lappend keyed [list [list [register_domain $inst] {*}[serpentine_key $inst]] $inst]
    }
    set ordered [lmap entry [lsort -command serpentine_compare -index 0 $keyed] {lindex $entry 1}]
    set total [llength $ordered]
    set first 0
    for {set link 0} {$link < 4} {incr link} {
        set chain [expr {4 * $group + $link}]
        set last [expr {($total * ($link + 1)) / 4 - 1}]
        set members [lrange $ordered $first $last]
        set first [expr {$last + 1}]
        set previous [pad_core_net "rtn_data\[$chain\]" p2c]

        # Scan-in delay
        # The tester launches scan-in data at the clk_core pad edge, and the first register takes
        # it at the pad edge plus the whole insertion through its group gate, 2 to 2.7 ns at the
        # fast corner, while the pad-to-register wire is a few hundred picoseconds. A string of
        # delay cells on the scan branch alone keeps the data until after that edge. Twelve cells
        # gave 0.58 ns of hold slack at the fast corner on a trial tree; the final figure comes
        # from the scan-in hold report.
        lassign [[lindex $members 0] getLocation] head_x head_y
        for {set step 0} {$step < $scan_delay_cells} {incr step} {
            set cell [odb::dbInst_create $block $delay_master "scan_in_delay${chain}_$step"]
            $cell setLocation $head_x $head_y
            $cell setPlacementStatus PLACED
            [$cell findITerm A] connect $previous
            set previous [odb::dbNet_create $block "scan_in${chain}_delayed$step"]
            [$cell findITerm X] connect $previous
        }
        lappend members $chain_tail($chain)
        set position 0
        foreach inst $members {
            set scan_in [$inst findITerm SCD]
            $scan_in disconnect
            $scan_in connect $previous
            set enable [$inst findITerm SCE]
            $enable disconnect
            lappend scan_enables $enable
            set output [$inst findITerm Q]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain${chain}_$position"]
                $output connect $previous
            }
            puts $table "$chain\t$group\t$position\t[$inst getName]"
            incr position
        }

        puts [format "Chain %2d, group %d: %d registers" $chain $group [llength $members]]
    }
}
close $table

# Scan enable
# The pad drives a strong buffer beside it, whose trunk runs to the clocking logic that decodes
# shift. There a delay cell and a second buffer put the gate enables after the clock at the gates,
# which reaches them about 1.3 ns after the pad edge at the slow corner and 0.9 ns at the fast one.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}

# Nearest point of the core outside every macro and its 20 um halo, on a 10 um grid
proc free_point {x y} {
    global core macros dbu
    set step [expr {10 * $dbu}]
    set halo [expr {20 * $dbu}]
    set inset [expr {5 * $dbu}]
    for {set ring 0} {$ring < 200} {incr ring} {
        set best ""
        for {set i [expr {-$ring}]} {$i <= $ring} {incr i} {
            foreach {dx dy} [list $i [expr {-$ring}] $i $ring [expr {-$ring}] $i $ring $i] {
                set px [expr {round($x + $dx * $step)}]
                set py [expr {round($y + $dy * $step)}]
                if {$px < [$core xMin] + $inset || $px > [$core xMax] - $inset ||
                    $py < [$core yMin] + $inset || $py > [$core yMax] - $inset} continue
                set clear 1
                foreach box $macros {
                    if {$px > [$box xMin] - $halo && $px < [$box xMax] + $halo &&
                        $py > [$box yMin] - $halo && $py < [$box yMax] + $halo} {
                        set clear 0
                        break
                    }
                }
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$clear && ($best eq "" || $distance < [lindex $best 0])} {
                    set best [list $distance $px $py]
                }
            }
        }
        if {$best ne ""} {
            return [lrange $best 1 2]
        }
    }
    stage_error "no free core point near [expr {$x / $dbu}] [expr {$y / $dbu}] um"
}

proc chain_cells {master count name input x y} {
    for {set step 0} {$step < $count} {incr step} {
        set cell [place_new $master "${name}_$step" $x $y]
        [$cell findITerm A] connect $input
        set input [odb::dbNet_create [ord::get_db_block] "${name}_net_$step"]
        [$cell findITerm X] connect $input
    }
    return $input
}

set pad_net [pad_core_net scan_en p2c]
set pad_pin [[$block findInst u_pad_scan_en] findITerm p2c]
set decode_loads [lsearch -all -inline -not -exact [$pad_net getITerms] $pad_pin]
lassign [free_point {*}[pin_centre [list $pad_pin]]] pad_x pad_y
lassign [free_point {*}[pin_centre $decode_loads]] logic_x logic_y
set trunk [chain_cells sg13g2_buf_8 1 scan_enable_pad_driver $pad_net $pad_x $pad_y]
set received [chain_cells sg13g2_buf_4 1 scan_enable_trunk_receiver $trunk $logic_x $logic_y]
set delayed [chain_cells sg13g2_dlygate4sd3_1 1 scan_enable_trunk_delay $received $logic_x $logic_y]
set decode_input [chain_cells sg13g2_buf_4 1 scan_enable_trunk_driver $delayed $logic_x $logic_y]
foreach iterm $decode_loads {
    move_load $iterm $decode_input
}

# Scan mode decode
# The registers shift only with test_mode at 10 and scan_en high, so that scan_en is ignored in
# every other mode.
set decode [place_new sg13g2_nand3b_1 scan_enable_decode $logic_x $logic_y]
[$decode findITerm A_N] connect [pad_core_net "test_mode\[0\]" p2c]
[$decode findITerm B] connect [pad_core_net "test_mode\[1\]" p2c]
[$decode findITerm C] connect $decode_input
set decoded [odb::dbNet_create $block scan_enable_decoded_n]
[$decode findITerm Y] connect $decoded
set inverter [place_new sg13g2_inv_2 scan_enable_decode_inverter $logic_x $logic_y]
[$inverter findITerm A] connect $decoded
set shift_enable [odb::dbNet_create $block scan_enable_decoded]
[$inverter findITerm Y] connect $shift_enable
set root [chain_cells sg13g2_buf_16 1 scan_enable_root $shift_enable $logic_x $logic_y]

# Scan enable tree
# An H-tree over the core, so that every SCE pin is reached through the same levels over wires of
# about the same length, and the far pins come little later than the near ones. Level 0 is the
# core's centre, each node drives the centres of those quarters of its square that hold SCE pins,
# and a node of level 3 (a square of about 260 um) drives, eight at most to a net, leaf buffers
# over at most eight pins within 150 um. The earliest arrival at the SCE pins then falls after the latest register clock
# at both corners, so a rise of scan_en just after the capture edge is not taken by that edge, and
# no hold buffer is needed at the leaves. A node that falls on a macro moves to the nearest free
# point.
set leaf_span [expr {150 * $dbu}]
proc tree_node {x0 y0 x1 y1 level iterms} {
    global leaf_span
    lassign [free_point [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] x y
    set node [clock_buffer [expr {$level < 2 ? "sg13g2_buf_16" : "sg13g2_buf_8"}] $x $y scan_enable]
    set output [[$node findITerm X] getNet]
    if {$level == 3} {
        set leaves {}
        foreach part [bisect [lmap iterm $iterms {concat $iterm [pin_centre [list $iterm]]}] $leaf_span] {
            set run [lmap place $part {lindex $place 0}]
            set leaf [clock_buffer sg13g2_buf_2 {*}[pin_centre $run] scan_enable]
            foreach iterm $run {
                move_load $iterm [[$leaf findITerm X] getNet]
            }
            lappend leaves [$leaf findITerm A]
        }
        # More than eight leaves get a level of their own, as repair would otherwise split the
        # node's net with sg13g2_buf_1 cells.
        spread [$node findITerm X] $leaves sg13g2_buf_8 [expr {2 * $leaf_span}] scan_enable
        return [$node findITerm A]
    }
    set xm [expr {($x0 + $x1) / 2}]
    set ym [expr {($y0 + $y1) / 2}]
    foreach quarter [list [list $x0 $y0 $xm $ym] [list $xm $y0 $x1 $ym] [list $x0 $ym $xm $y1] [list $xm $ym $x1 $y1]] {
        lassign $quarter qx0 qy0 qx1 qy1
        set inside {}
        foreach iterm $iterms {
            lassign [pin_centre [list $iterm]] px py
            if {$px >= $qx0 && ($px < $qx1 || ($qx1 == $x1 && $px <= $qx1)) &&
                $py >= $qy0 && ($py < $qy1 || ($qy1 == $y1 && $py <= $qy1))} {
                lappend inside $iterm
            }
        }
        if {[llength $inside] > 0} {
            [tree_node $qx0 $qy0 $qx1 $qy1 [expr {$level + 1}] $inside] connect $output
        }
    }
    return [$node findITerm A]
}
set top [tree_node [$core xMin] [$core yMin] [$core xMax] [$core yMax] 0 $scan_enables]
$top connect $root
puts "Scan enable: [llength $scan_enables] SCE pins, $::buffer_count tree buffers"

# Repair must neither remove nor resize the delay cell. Its supplies are joined first, because
# global_connect skips a dont_touch cell. Only a cell whose input is local is held, since repair
# cannot buffer a long net in front of a dont_touch load (RSZ-3006), which is why the trunk ends
# in a receiver buffer.
global_connect
foreach inst [$block getInsts] {
    if {[regexp {^scan_enable_trunk_delay_\d+$} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Every scan register must now be on a chain
set open_pins 0
foreach inst $registers {
    foreach pin {SCD SCE} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
if {$open_pins > 0} {
    stage_error "$open_pins scan pins left open"
}

write_db $::env(RESULTS)/3_2_stitch.odb
