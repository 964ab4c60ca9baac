# Bad router reports for the top ECO's route fix

Written by hand for `make top-eco-route-fix-bad`: a report that names a net
the layout does not have, and one with a line the parser does not know.
`flow/top/eco_route_fix.tcl` must stop on each, on the final top database.
