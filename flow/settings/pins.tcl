# PINS
set pin_order_file flow/pin_order.txt
set pin_layer {west Metal3 east Metal3 north Metal2 south Metal2}
set pin_pitch {west 2.10 east 2.10 north 1.92 south 1.92}   ;# five Metal3 or four Metal2 tracks
set pin_size {west {1.0 0.26} east {1.0 0.26} north {0.26 1.0} south {0.26 1.0}}
set south_pin_start 20.16        ;# from the die's west edge: the AXI slave sits at the south end of the west column

# The four-lane derivative's own values.
source flow/settings/lanes.tcl
