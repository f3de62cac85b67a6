# QT_QPA_PLATFORM=offscreen lets the image be drawn without a display.
read_db $::env(LAYOUT_ODB)
gui::show "source [file join [file dirname [info script]] layout_image_view.tcl]" false
