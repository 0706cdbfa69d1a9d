source flow/setup.tcl

load_design $::env(CHECK_STAGE)
check_unconstrained $::env(CHECK_REPORT)
