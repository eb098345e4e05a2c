# Layout hooks of the ECO stage

# Check the routed wires against the rules again and write the markers, routing nothing
proc hook_check_routes {report} {
  return [detailed_route -check_only -output_drc $report]
}
