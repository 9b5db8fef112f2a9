#!/usr/bin/env tclsh
# Memory self-test of the gate-level netlist with the kit's SRAM models

proc fail {message} {
    puts "FAIL mbist_kit_models: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc main {} {
    cd [file dirname [file dirname [file normalize [info script]]]]
    set netlist [setting NETLIST build/flow/6_final.v]
    set work [setting WORK_DIR build/checks/mbist_kit_models]
    set seeds [setting SEEDS {1 2}]
    set jobs [setting JOBS 2]
    set time_limit [setting TIME_LIMIT 1800]

    if {![file readable $netlist]} {
        fail "cannot read $netlist"
    }
    foreach tool {verilator make timeout} {
        if {[auto_execok $tool] eq ""} {
            fail "$tool not found"
        }
    }
    file mkdir $work

    # Kit models
    # Every SRAM that the netlist places is taken from the PDK, with the behavioral cores that
    # its wrapper instantiates.
    set library $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set sram_dir $library/sg13g2_sram/verilog
    set file [open $netlist]
    set macros [lsort -unique [regexp -all -inline {\mRM_IHPSG13_\w+} [read $file]]]
    close $file
    if {[llength $macros] == 0} {
        fail "$netlist places no SRAM"
    }
    set sram_models {}
    foreach macro $macros {
        if {![file readable $sram_dir/$macro.v]} {
            fail "the kit has no model $sram_dir/$macro.v"
        }
        lappend sram_models $sram_dir/$macro.v
    }
    lappend sram_models $sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        $sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

    # Cell models
    # Verilator ignores specify blocks, so the delayed copies of the flip-flop inputs that
    # $setuphold would drive are tied to the inputs themselves. Flip-flop outputs get 0.1 ns,
    # because with zero-delay clock trees a leaf that is evaluated later would take the new value.
    set cell_dir $library/sg13g2_stdcell/verilog
    set file [open $cell_dir/sg13g2_stdcell.v]
    set cells [read $file]
    close $file
    set tied 0
    set output {}
    foreach line [split $cells \n] {
        if {[regexp {^(\s*)wire (delayed_\w+(?:,\s*delayed_\w+)*);\s*$} $line -> indent names]} {
            set aliases {}
            foreach name [split [string map {" " ""} $names] ,] {
                lappend aliases "wire $name = [string range $name 8 end];"
            }
            set line "$indent[join $aliases { }]"
            incr tied
        }
        lappend output $line
    }
    set cells [join $output \n]
    set delayed [regsub -all -line {^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);} $cells {\1buf #(0.1) (\2, \3);} cells]
    if {$tied < 10 || $delayed < 20} {
        fail "found $tied cells with timing-check inputs and $delayed flip-flop outputs in the kit's cell models"
    }
    file mkdir $work/cells
    set file [open $work/cells/sg13g2_stdcell.v w]
    puts -nonewline $file $cells
    close $file

    # Build
    set sources [list tb/ovada_tb.sv $netlist tb/scan/bondpad_70x70.v $cell_dir/sg13g2_udp.v \
        $work/cells/sg13g2_stdcell.v $library/sg13g2_io/verilog/sg13g2_io.v {*}$sram_models]
    set start [clock seconds]
    file delete -force $work/obj
    # The kit's pad models declare every pad pin inout, which Verilator reports as an assignment
    # to a chip input; the pads only pass the value through.
    if {[catch {exec timeout $time_limit verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-SPECIFYIGN -Wno-ASSIGNIN -DFUNCTIONAL \
            --cc --exe --main --top-module ovada_tb -o bench --Mdir $work/obj \
            --x-initial unique --x-assign unique --output-groups $jobs --output-split-cfuncs 1000 \
            -j $jobs --build {*}$sources >& $work/build.log}]} {
        fail "verilator failed, see $work/build.log"
    }
    set build_seconds [expr {[clock seconds] - $start}]

    # Runs
    # The bench's own checks judge each run from the pins: the ring reads of STATUS and
    # BIST_RESULT after the self-test, and fail_flag.
    set failed 0
    set lines {}
    foreach seed $seeds {
        set log $work/mbist.seed$seed.log
        set start [clock seconds]
        catch {exec timeout $time_limit $work/obj/bench +verilator+seed+$seed +verilator+rand+reset+2 +test=mbist \
            +seed=$seed +period_ns=10 >& $log}
        set seconds [expr {[clock seconds] - $start}]
        set file [open $log]
        set text [read $file]
        close $file
        set cycles -
        regexp -line {self-test done within (\d+) cycles} $text -> cycles
        set checks -
        regexp -line {^mbist: (\d+) failed checks} $text -> checks
        if {[regexp -line {^BENCH PASS$} $text]} {
            set verdict PASS
        } else {
            set verdict FAIL
            incr failed
        }
        lappend lines [format "%-6s %-8s %-14s %-8s %s" $seed $verdict $cycles $checks $seconds]
        if {$verdict eq "FAIL"} {
            set first none
            regexp -line {^\[.*CHECK FAILED.*$} $text first
            lappend lines "       first failed check: $first"
        }
    }

    puts "netlist $netlist"
    puts "SRAM models [join $macros {, }] from $sram_dir"
    puts "build $build_seconds s"
    puts [format "%-6s %-8s %-14s %-8s %s" seed result done_cycles failed seconds]
    foreach line $lines {
        puts $line
    }
    if {$failed > 0} {
        puts "FAIL mbist_kit_models: $failed of [llength $seeds] self-test runs failed the bench's checks"
        exit 1
    }
    puts "PASS mbist_kit_models: [llength $seeds] self-test runs with the kit's SRAM models"
}

if {[catch main message]} {
    fail $message
}
