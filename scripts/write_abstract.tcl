# ============================================================================
# write_abstract.tcl : LEF abstract of a placed or routed zlbp
# ============================================================================

read_db $env(ODB)
write_abstract_lef $env(LEF)
