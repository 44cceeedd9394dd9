# PLACEMENT PICTURE
# Writes RMU_IMAGE from RMU_IMAGE_DB through the GUI, run without a display
# (QT_QPA_PLATFORM=offscreen).
read_db $::env(RMU_IMAGE_DB)
gui::show "source [file join [file dirname [info script]] image_view.tcl]" false
