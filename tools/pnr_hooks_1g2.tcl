# Layout tool hooks, 1.2 GHz grade

source [file join [file dirname [info script]] pnr_hooks.tcl]
