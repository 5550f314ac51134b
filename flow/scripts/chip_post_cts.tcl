# Chip timing repair behind the clock tree

source [file join [file dirname [info script]] link_balance.tcl]
source [file join [file dirname [info script]] post_cts.tcl]
