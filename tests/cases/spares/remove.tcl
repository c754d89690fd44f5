# ----------------------------------------------------------------
# remove.tcl    Grid inverters removed, overlay clock ungated
# ----------------------------------------------------------------

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_grid_* $name] && [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

set free [[$block findBTerm clk_core] getNet]
foreach inst [$block getInsts] {
  if {[string match spare_overlay_sdfrbpq_* [$inst getName]]} {
    [$inst findITerm CLK] connect $free
  }
}

write_db $::env(CASE_ODB)
