# Legalization settings

# Lift the channel density caps
# The legalizer takes a blockage with a density cap for a full one and would
# move every cell out of the channels, so the caps serve global placement
# alone.
proc lift_density_caps { } {
  set block [ord::get_db_block]
  set lifted 0
  foreach blockage [$block getBlockages] {
    if { [$blockage getMaxDensity] > 0 } {
      odb::dbBlockage_destroy $blockage
      incr lifted
    }
  }
  puts "Legalization: $lifted channel density caps lifted"
}

lift_density_caps
