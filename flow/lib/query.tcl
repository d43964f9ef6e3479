source flow/lib/common.tcl
source $::env(QUERY_SCRIPT)
