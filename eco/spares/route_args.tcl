# The detailed router's arguments of the flow's routing stage, with the
# violation report going to the given file
proc spares_route_args { drc_report } {
  set args [list -output_drc $drc_report -verbose 1]
  foreach {variable option} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if { [info exists ::env($variable)] && $::env($variable) != "" } {
      lappend args $option $::env($variable)
    }
  }
  return $args
}
