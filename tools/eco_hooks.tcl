# Layout tool hooks of the ECO stage

# Route without curing antennas, which could add cells, and leave them to a check
proc route_antennas_later {} {
  list -skip_antennas
}
