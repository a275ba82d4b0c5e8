# Netlist of the placed design for the equivalence check, without the scan outputs

source flow/setup.tcl
read_db $results/3_place.odb

# The RTL ties the scan outputs low while the chains drive them here, so the
# check compares the design without them, with scan_en held low. Placement
# keeps port nets from repair, so their flag comes off here first.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        [$bterm getNet] setDoNotTouch 0
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(NETLIST_OUT)
