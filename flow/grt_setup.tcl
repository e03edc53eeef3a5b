# clock layers
# The floorplan stage sets the platform's M4 as the lowest clock layer. The tree was built with M5
# wire RC, so clock nets are kept on M5 to M7.
set_routing_layers -clock M5-M7

# incremental routes
# In run tenth-pass the incremental route after the stock timing repair stopped on overflow between
# x = 100 and 160 um, y = 20 and 80 um, where the whole route had needed 20 extra iterations to
# clear it. Incremental routes may therefore end with overflow, and the post-route hook routes the
# whole design again.
if {[info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    if {"-end_incremental" in $args} {
      lappend args -allow_congestion
    }
    ::global_route_stock {*}$args
  }
}
