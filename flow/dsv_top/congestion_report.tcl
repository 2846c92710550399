# the router writes its congestion report only for a route that ends with overflow, so the report of
# an earlier route goes first
file delete -force $::global_route_congestion_report
