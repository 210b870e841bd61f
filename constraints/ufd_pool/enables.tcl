# scan enables
# The controller changes a scan enable only while every phase is stopped, at
# least four core cycles after the last edge of the clock it enables and
# before the next, which its assertions check. These paths therefore have four
# core cycles for setup, and their hold is checked against a capture edge two
# core cycles ahead of the launch, half the spacing that the assertions hold.
set enables [get_cells {u_test_control.scan_enable[*}]
set enabled [concat [get_pins */SE] [get_pins {u_tile_*/scan_en}]]
set_multicycle_path -setup -start 4 -from $enables -to $enabled
set_multicycle_path -hold -start 5 -from $enables -to $enabled
