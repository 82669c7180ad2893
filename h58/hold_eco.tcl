# Hold ECO settings of release 3.0: 2.1's, and a site of padding on each
# side of the ECO's delay cell, which no earlier step uses. In run h58-2 the
# ECO's detailed routing stopped on a flop's D pin left without an access
# point (DRT-1231) beside the 511 new delay cells.
source grade28/hold_eco.tcl
set_placement_padding -masters $delay_cell -left 1 -right 1
