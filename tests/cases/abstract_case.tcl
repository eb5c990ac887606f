# ======================================================================
# abstract_case.tcl
# An abstract that closes the keep-out, for check_abstract.tcl
# ======================================================================

# CASE_DB=DB CASE_LEF=OUT openroad -exit tests/cases/abstract_case.tcl
# Every layer that the block uses is one obstruction over the whole die,
# the keep-out included, and the keep-out's own obstructions stay in.

read_db $::env(CASE_DB)
write_abstract_lef -bloat_occupied_layers $::env(CASE_LEF)
