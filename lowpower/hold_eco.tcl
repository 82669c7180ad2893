# Hold ECO settings of the 2.0 flow
set hold_net_margin 14.0
