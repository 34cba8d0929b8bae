# Channels cleared for placement
set ::channel_rows remove
source [file join [file dirname [info script]] channel_rows.tcl]
