# Rows of a database filled edge to edge, as the routing, antenna and final stages check them
# FILLERS_OUT=1 takes the fillers out first, which must make the check fail.

source $::env(FLOW_DIR)/scripts/load.tcl
read_views
read_db $::env(ODB)

if {[info exists ::env(FILLERS_OUT)] && $::env(FILLERS_OUT) eq "1"} {
    remove_fillers
    puts "Fillers taken out: [filler_count] left"
}
check_rows_filled
puts "ROWS PASS"
