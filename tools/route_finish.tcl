# the router's own pass over the markers that detailed routing left
set markers [finish_route]
puts "router markers left after the finishing pass: $markers"
