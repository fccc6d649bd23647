# Placement pictures

set images $::env(WORK_HOME)/images
file mkdir $images
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr { $height / 1000.0 }]
set no_supplies {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
set cells_only [concat $no_supplies {-display_option {Nets/Signal false} -display_option {Nets/Clock false}
  -display_option {{Misc/Detailed view} true}}]

# Save the cells alone
save_image -resolution $resolution {*}$cells_only $images/placement.png

# Save the routing demand estimate
save_image -resolution $resolution {*}$no_supplies \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $images/congestion.png

# Save the cell density
save_image -resolution $resolution {*}$cells_only \
  -display_option {{Heat Maps/Placement Density} true} $images/density.png
puts "save_images: pictures in $images"
