# Netlist for the equivalence check

# The RTL ties scan_out low and the reference leaves it out, so the copy of
# the netlist that is proved has no scan outputs either.
read_db $::env(EQ_ODB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(EQ_NETLIST)
