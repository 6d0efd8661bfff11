# Deliberate fault for the top's clock report: one register of the equalizer with its clock pin left open.
read_db $::env(FAULT_ODB)
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_eq_core/difference_q*} [$inst getName]] && [[$inst getMaster] isSequential]} {
        [$inst findITerm CLK] disconnect
        puts "fault: [$inst getName]/CLK disconnected"
        break
    }
}
write_db $::env(FAULT_OUT)
exit
