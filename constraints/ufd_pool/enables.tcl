# scan enables
# The controller changes a scan enable only while every phase is stopped, at
# least four core cycles before the next capture or shift edge, and holds it
# as long after, which its assertions check. These paths therefore have four
# core cycles for setup and keep their hold check at the launching edge.
set enables [get_cells {u_test_control.scan_enable[*}]
set enabled [concat [get_pins */SE] [get_pins {u_tile_*/scan_en}]]
set_multicycle_path -setup -start 4 -from $enables -to $enabled
set_multicycle_path -hold -start 3 -from $enables -to $enabled
