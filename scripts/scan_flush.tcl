#!/usr/bin/env tclsh
# Scan shift simulation through every chain of every group, on the gate-level netlist

proc fail {message} {
    puts "FAIL scan_flush: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Flush
proc main {} {
    cd [file dirname [file dirname [file normalize [info script]]]]
    set netlist [setting NETLIST build/flow/6_final.v]
    set chain_table [setting SCAN_CHAINS build/flow/scan_chains.tsv]
    set notes [setting SCAN_NOTES doc/integration.rst]
    set work [setting WORK_DIR build/scan_flush]
    set capture [setting SCAN_CAPTURE 1]
    set time_limit [setting TIME_LIMIT 3600]

    foreach path [list $netlist $chain_table $notes] {
        if {![file readable $path]} {
            fail "cannot read $path"
        }
    }
    foreach tool {iverilog vvp timeout} {
        if {[auto_execok $tool] eq ""} {
            fail "$tool not found"
        }
    }
    file mkdir $work

    # Chain table of the integration notes
    # The list table in the Scan section gives chain, group, scan-in pin, scan-out pin and length.
    set file [open $notes]
    set lines [split [read $file] \n]
    close $file
    set section ""
    set in_table 0
    set table_rows {}
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {[regexp {^[-=~]{3,}\s*$} [lindex $lines [expr {$index + 1}]]] && [string trim $line] ne ""} {
            set section [string trim $line]
            set in_table 0
            continue
        }
        if {$section ne "Scan"} continue
        if {[string match ".. list-table::*" [string trim $line]] && [llength $table_rows] == 0} {
            set in_table 1
            continue
        }
        if {!$in_table} continue
        if {[regexp {^\s+\* - (.*)$} $line -> cell]} {
            lappend table_rows [list [string trim $cell]]
        } elseif {[regexp {^\s+- (.*)$} $line -> cell] && [llength $table_rows] > 0} {
            lset table_rows end [concat [lindex $table_rows end] [list [string trim $cell]]]
        } elseif {[string trim $line] ne "" && ![regexp {^\s+:} $line]} {
            set in_table 0
        }
    }
    if {[lindex $table_rows 0] ne {Chain Group {Scan in} {Scan out} Length}} {
        fail "$notes: no chain table with columns Chain, Group, Scan in, Scan out, Length in the Scan section"
    }
    foreach row [lrange $table_rows 1 end] {
        if {[llength $row] != 5} {
            fail "$notes: chain table row '$row' has [llength $row] cells"
        }
        lassign $row chain group scan_in scan_out length
        if {![string is integer -strict $chain] || $chain < 0 || $chain > 15 || [info exists notes_length($chain)]} {
            fail "$notes: chain table row '$row' has a wrong or repeated chain number"
        }
        if {![string is integer -strict $group] || ![string is integer -strict $length] || $length < 1} {
            fail "$notes: chain table row '$row' has a wrong group or length"
        }
        if {![regexp {^``rtn_data\[(\d+)\]``$} $scan_in -> in_pin] || ![regexp {^``pat_data\[(\d+)\]``$} $scan_out -> out_pin]
                || $in_pin > 15 || $out_pin > 15} {
            fail "$notes: chain $chain scans in on $scan_in and out on $scan_out, not on rtn_data and pat_data bits"
        }
        foreach {kind pin} [list in $in_pin out $out_pin] {
            if {[info exists pin_chain($kind,$pin)]} {
                fail "$notes: chains $pin_chain($kind,$pin) and $chain share scan-$kind pin $pin"
            }
            set pin_chain($kind,$pin) $chain
        }
        set notes_length($chain) $length
        set notes_group($chain) $group
        set notes_in($chain) $in_pin
        set notes_out($chain) $out_pin
    }
    if {[array size notes_length] != 16} {
        fail "$notes: the chain table gives [array size notes_length] chains, not 16"
    }

    # Chain table of the stitch stage
    # Chains 4g to 4g+3 form group g, and positions run from 0 at the scan input without a gap.
    set file [open $chain_table]
    set header [regexp -all -inline {\S+} [gets $file]]
    if {$header ne {chain group position instance}} {
        fail "$chain_table: header is '$header', expected 'chain group position instance'"
    }
    set rows 0
    set line_number 1
    while {[gets $file line] >= 0} {
        incr line_number
        if {[string trim $line] eq ""} continue
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] != 4} {
            fail "$chain_table line $line_number: [llength $fields] fields"
        }
        lassign $fields chain group position instance
        if {![string is integer -strict $chain] || ![string is integer -strict $group]
                || ![string is integer -strict $position]} {
            fail "$chain_table line $line_number: chain, group and position must be integers"
        }
        if {$chain < 0 || $chain > 15} {
            fail "$chain_table line $line_number: chain $chain outside 0 to 15"
        }
        if {$group != $chain / 4} {
            fail "$chain_table line $line_number: chain $chain is in group $group, not [expr {$chain / 4}]"
        }
        set name [string map {\\ {}} $instance]
        if {[info exists chain_of($name)]} {
            fail "$chain_table line $line_number: $name is already on chain $chain_of($name)"
        }
        set chain_of($name) $chain
        lappend positions($chain) $position
        incr rows
    }
    close $file

    set lengths {}
    set faults {}
    for {set chain 0} {$chain < 16} {incr chain} {
        if {![info exists positions($chain)]} {
            fail "$chain_table: chain $chain has no flip-flops"
        }
        set length [llength $positions($chain)]
        set expected {}
        for {set i 0} {$i < $length} {incr i} {
            lappend expected $i
        }
        if {[lsort -integer $positions($chain)] ne $expected} {
            fail "$chain_table: positions of chain $chain are not 0 to [expr {$length - 1}]"
        }
        if {$length != $notes_length($chain)} {
            lappend faults "chain $chain has $length flip-flops in $chain_table and $notes_length($chain) in $notes"
        }
        if {$notes_group($chain) != $chain / 4} {
            lappend faults "chain $chain is in group $notes_group($chain) in $notes and [expr {$chain / 4}] in $chain_table"
        }
        lappend lengths $notes_length($chain)
    }

    # Every scan flip-flop of the netlist on one chain, the spare flip-flops aside
    set file [open $netlist]
    set scan_flops 0
    set plain_flops 0
    set spare_flops 0
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(sg13g2_\w+)\s+\\?(\S+)} $line -> master name]} {
            if {[string match sg13g2_sdf* $master] && [string match spare_* $name]} {
                incr spare_flops
                if {[info exists chain_of($name)]} {
                    fail "spare flip-flop $name is on chain $chain_of($name)"
                }
            } elseif {[string match sg13g2_sdf* $master]} {
                incr scan_flops
                if {![info exists chain_of($name)]} {
                    fail "scan flip-flop $name of the netlist is on no chain"
                }
                set seen($name) 1
            } elseif {[string match sg13g2_df* $master]} {
                incr plain_flops
            }
        }
    }
    close $file
    foreach name [array names chain_of] {
        if {![info exists seen($name)]} {
            fail "$name of chain $chain_of($name) is no scan flip-flop of the netlist"
        }
    }

    # Cell models
    # In Icarus the kit's flip-flops change Q in the same time step as their clock, and a
    # zero-delay clock tree then lets a later leaf take the new value. The run-time copy gives Q a
    # delay of 0.1 ns to keep every capture on the old value.
    set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
    set io_model $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
    file mkdir $work/cells
    set file [open $cell_dir/sg13g2_stdcell.v]
    set cells [read $file]
    close $file
    set delayed [regsub -all -line {^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);} $cells {\1buf #(0.1) (\2, \3);} cells]
    if {$delayed < 20} {
        fail "only $delayed flip-flop outputs found in the kit's cell models"
    }
    set file [open $work/cells/sg13g2_stdcell.v w]
    puts -nonewline $file $cells
    close $file
    file copy -force $cell_dir/sg13g2_udp.v $work/cells/sg13g2_udp.v

    # Compile and run
    set max_length [tcl::mathfunc::max {*}$lengths]
    set sources [list tb/scan/scan_flush_tb.v tb/scan/bondpad_70x70.v $netlist \
        $work/cells/sg13g2_udp.v $work/cells/sg13g2_stdcell.v $io_model {*}[glob tb/models/*.v]]
    if {[catch {exec iverilog -g2012 -o $work/scan_flush.vvp -s scan_flush_tb \
            -Pscan_flush_tb.MAX_LENGTH=[expr {$max_length + 8}] {*}$sources >& $work/compile.log}]} {
        fail "iverilog failed, see $work/compile.log"
    }

    set plusargs {}
    for {set chain 0} {$chain < 16} {incr chain} {
        lappend plusargs +length$chain=[lindex $lengths $chain] +in$chain=$notes_in($chain) +out$chain=$notes_out($chain) \
            +group$chain=$notes_group($chain)
    }
    if {$capture} {
        lappend plusargs +capture
    }
    set start [clock seconds]
    set status [catch {exec timeout $time_limit vvp -n $work/scan_flush.vvp {*}$plusargs >& $work/scan_flush.log}]
    set seconds [expr {[clock seconds] - $start}]
    if {$status} {
        fail "vvp failed or ran past $time_limit s, see $work/scan_flush.log"
    }

    # Figures
    set file [open $work/scan_flush.log]
    set log [read $file]
    close $file
    if {[regexp -line {^(ERROR|Error|.*\merror:).*$} $log error_line]} {
        fail "simulation reports: $error_line"
    }
    if {![regexp -line {^DONE$} $log]} {
        fail "simulation ended before its figures, see $work/scan_flush.log"
    }
    if {![regexp -line {^ROUNDS pass (\d+) load (\d+) total (\d+) capture (\d+)$} $log -> pass_rounds load_rounds \
            total_rounds capture_seen]} {
        fail "no ROUNDS line"
    }
    if {$capture_seen != ($capture ? 1 : 0)} {
        fail "the bench ran with capture $capture_seen"
    }

    set changed_in_group {0 0 0 0}
    set captured_bits 0
    puts [format "%-6s %-6s %-13s %-13s %-7s %-9s %-9s %-11s %-9s %-14s %-8s" chain group scan_in scan_out length \
        measured compared mismatches off_edge after_capture changed]
    for {set chain 0} {$chain < 16} {incr chain} {
        set length [lindex $lengths $chain]
        if {![regexp -line "^CHAIN $chain group (\\d+) length (\\d+) measured (-?\\d+) compared (\\d+) mismatches (\\d+)\
                off_edge (\\d+)\$" $log -> group length_seen measured compared mismatches off_edge]} {
            fail "no CHAIN line for chain $chain"
        }
        set expected_compared [expr {$total_rounds - ($length - 1) * ($capture ? 2 : 1)}]
        if {$length_seen != $length} {
            lappend faults "chain $chain ran with length $length_seen"
        }
        if {$measured != $length} {
            lappend faults "chain $chain returned the single one after $measured shifts, the integration notes give $length"
        }
        if {$mismatches > 0} {
            lappend faults "chain $chain has $mismatches wrong bits"
        }
        if {$off_edge > 0} {
            lappend faults "chain $chain output changed $off_edge times at another group's edge"
        }
        if {$compared != $expected_compared} {
            lappend faults "chain $chain compared $compared bits, expected $expected_compared"
        }
        if {$capture} {
            if {![regexp -line "^CAPTURE $chain measured (-?\\d+) unloaded (\\d+) unknown (\\d+) changed (\\d+)\$" $log -> \
                    measured_after unloaded unknown changed]} {
                fail "no CAPTURE line for chain $chain"
            }
            if {$measured_after != $length} {
                lappend faults "chain $chain returned the single one after $measured_after shifts after capture,\
                    the integration notes give $length"
            }
            if {$unloaded != $length} {
                lappend faults "chain $chain unloaded $unloaded captured bits, its length is $length"
            }
            if {$unknown > 0} {
                lappend faults "chain $chain captured $unknown unknown bits"
            }
            lset changed_in_group $group [expr {[lindex $changed_in_group $group] + $changed}]
            incr captured_bits $unloaded
        } else {
            set measured_after -
            set changed -
        }
        puts [format "%-6d %-6d %-13s %-13s %-7d %-9d %-9d %-11d %-9d %-14s %-8s" $chain $group \
            rtn_data\[$notes_in($chain)\] pat_data\[$notes_out($chain)\] $length $measured $compared \
            $mismatches $off_edge $measured_after $changed]
    }

    if {![regexp -line {^EDGES shift (\d+) capture (\d+) marker_errors (\d+) pat_clk_shift (\d+) pat_clk_capture (\d+)$} \
            $log -> shift_edges capture_edges marker_errors pat_clk_shift pat_clk_capture]} {
        fail "no EDGES line"
    }
    if {$shift_edges != 4 * $total_rounds} {
        lappend faults "$shift_edges shift edges for $total_rounds rounds"
    }
    if {$marker_errors > 0} {
        lappend faults "fail_flag missed the phase marker $marker_errors times"
    }
    if {$pat_clk_shift > 0} {
        lappend faults "pat_clk rose $pat_clk_shift times in shift"
    }
    if {$capture} {
        if {$capture_edges != 1 || $pat_clk_capture != 1} {
            lappend faults "$capture_edges capture edges with $pat_clk_capture pat_clk edges"
        }
        # A group that missed the capture edge would unload exactly what was shifted in.
        for {set group 0} {$group < 4} {incr group} {
            if {[lindex $changed_in_group $group] == 0} {
                lappend faults "capture changed no bit of group $group"
            }
        }
    }

    set summary "16 chains, lengths [tcl::mathfunc::min {*}$lengths] to $max_length, $rows scan flip-flops\
        ($plain_flops plain, $spare_flops spare), $shift_edges shift edges in $seconds s"
    if {$capture} {
        append summary ", capture: $captured_bits bits unloaded, [join $changed_in_group /] changed in groups 0/1/2/3"
    }
    if {[llength $faults] > 0} {
        foreach fault [lrange $faults 0 19] {
            puts $fault
        }
        puts "FAIL scan_flush: [llength $faults] faults; $summary"
        exit 1
    }
    puts "PASS scan_flush: $summary"
}

if {[catch main message]} {
    fail $message
}
