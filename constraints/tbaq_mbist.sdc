# ======================================================================
# tbaq_mbist.sdc
# Memory BIST mode constraints
# ======================================================================

# The BIST runs at the functional clocks, with the functional port budgets,
# crossings and scan settings, so this mode reads the functional file whole
source [file join [file dirname [info script]] tbaq_func.sdc]
