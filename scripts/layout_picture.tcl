# Usage: openroad -no_splash -exit scripts/layout_picture.tcl with LAYOUT_DB and LAYOUT_PNG set
read_db $::env(LAYOUT_DB)
gui::show "source [file normalize [file dirname [info script]]]/layout_view.tcl" false
