# Asynchronous clears on a placed database
# Only the shift-phase counter may have a live RESET_B. Every other register resets synchronously,
# so a reset asserted just before a clock edge cannot leave a half-cleared address on an SRAM pin.

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/3_4_place.odb"}]
if {![file exists $odb]} {
    puts "RESETS FAIL: no database $odb"
    exit 1
}
read_db $odb

set allowed {*u_clocking?phase*}
set tied 0
set held 0
set live {}
foreach inst [[ord::get_db_block] getInsts] {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
    set net [$reset getNet]
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [[[$iterm getInst] getMaster] getName]
        }
    }
    if {[llength [$net getBTerms]] == 0 && [llength $drivers] == 1 && [string match sg13g2_tiehi [lindex $drivers 0]]} {
        incr tied
    } elseif {[llength [$net getBTerms]] == 0 && [llength $drivers] == 1
              && [string match sg13g2_tielo [lindex $drivers 0]] && [string match spare_* [$inst getName]]} {
        incr held
    } elseif {![string match $allowed [$inst getName]]} {
        lappend live [$inst getName]
    }
}

puts "Registers with RESET_B tied high: $tied"
puts "Spare flip-flops held in reset by a tie cell: $held"
if {$tied == 0 || [llength $live] > 0} {
    foreach name [lrange $live 0 9] {
        puts "  live asynchronous clear: $name"
    }
    puts "RESETS FAIL: [llength $live] registers outside the phase counter have a live asynchronous clear"
    exit 1
}
puts "RESETS PASS"
