# ============================================================================
# ir_drop_hot_macros.tcl: every register file at 40 mW
# ============================================================================

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 40e-3
  }
}
