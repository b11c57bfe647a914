# laypnr: mend the router's last markers on the routed design
set left [finish_route -verbose]
puts "finish_route: $left markers left"
