#!/usr/bin/env tclsh
# Receive FIFO crossing bench in Icarus, on one copy of receive_fifo.v

proc fail {message} {
    puts "FAIL fifo_crossing: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc main {} {
    set root [file dirname [file dirname [file normalize [info script]]]]
    set rtl_dir [file normalize [setting RTL_DIR $root/build/eco/src/rtl]]
    set tb_dir [file normalize [setting TB_DIR $root/build/eco/src/tb/fifo_crossing]]
    set work [file normalize [setting WORK_DIR $root/build/eco/checks/fifo_crossing]]
    set time_limit [setting TIME_LIMIT 120]
    set move_step [setting MOVE_STEP_PS 50]

    foreach tool {iverilog vvp timeout} {
        if {[auto_execok $tool] eq ""} {
            fail "$tool not found"
        }
    }

    # Only the FIFO is taken from the RTL. The bench's synchronizer replaces rtl/synchronizer.v.
    set sources [list $tb_dir/fifo_crossing_tb.v $tb_dir/synchronizer_late.v $rtl_dir/receive_fifo.v]
    foreach source $sources {
        if {![file readable $source]} {
            fail "cannot read $source"
        }
    }
    file mkdir $work

    # Compile
    set image $work/fifo_crossing.vvp
    set compile_log $work/compile.log
    file delete -force $image
    if {[catch {exec iverilog -g2012 -o $image -s fifo_crossing_tb {*}$sources >& $compile_log}]} {
        fail "iverilog failed, see $compile_log"
    }

    # Run
    set log $work/fifo_crossing.log
    if {[catch {exec timeout $time_limit vvp -n $image +move_step_ps=$move_step >& $log} message options]} {
        set status [lindex [dict get $options -errorcode] end]
        if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS" && $status == 124} {
            fail "vvp ran past $time_limit s, see $log"
        }
        fail "vvp failed ($message), see $log"
    }
    set file [open $log]
    set text [read $file]
    close $file

    # Trial table
    set trials [regexp -all -inline -line {^trial .*$} $text]
    foreach line $trials {
        puts $line
    }
    if {[regexp -line {^(ERROR|Error|.*\merror:).*$} $text error_line]} {
        fail "simulation reports: $error_line"
    }

    # Summary
    set summaries [regexp -all -inline -line {^FIFO CROSSING (PASS|FAIL).*$} $text]
    if {[llength $summaries] != 2} {
        fail "[expr {[llength $summaries] / 2}] summary lines in $log, expected one"
    }
    set summary [lindex $summaries 0]
    puts $summary
    if {[lindex $summaries 1] ne "PASS"} {
        exit 1
    }
    if {![regexp {PASS: (\d+) trials} $summary -> count] || $count != [llength $trials] || $count == 0} {
        fail "summary counts do not match the [llength $trials] trial lines"
    }
    exit 0
}

if {[catch main message]} {
    fail $message
}
