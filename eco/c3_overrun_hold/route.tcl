# ------------------------------------------------------------------------------
# route.tcl
# Route of the ECO's nets among held wires
# ------------------------------------------------------------------------------

# The scratch design holds every other net as special wiring, which the router
# neither moves nor routes again. The nets are routed on the layers that the
# plan allows.
source flow/settings.tcl

set route_dir $build_dir/6_route
set eco_layers [split $::env(ECO_LAYERS) -]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $route_dir/scratch.def

set_routing_layers -signal $::env(ECO_LAYERS)
set_global_routing_layer_adjustment $::env(ECO_LAYERS) $route_adjustment
global_route -verbose

file delete $route_dir/drc.rpt
detailed_route -output_drc $route_dir/drc.rpt -no_timing \
    -bottom_routing_layer [lindex $eco_layers 0] -top_routing_layer [lindex $eco_layers 1] -verbose 1
if {![file exists $route_dir/drc.rpt] || [file size $route_dir/drc.rpt] > 0} {
    error "the ECO route left violations or no report, see $route_dir/drc.rpt"
}

set unrouted {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} { error "nets without wires after the ECO route: $unrouted" }

write_def $route_dir/routed.def
