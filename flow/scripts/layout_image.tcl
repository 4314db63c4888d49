read_db $::env(IMAGE_DB)
gui::show "source [file dirname [info script]]/layout_image_view.tcl" false
exit
