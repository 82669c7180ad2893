# Hold ECO settings of the 2.1 flow (2.0's)
set hold_net_margin 14.0
