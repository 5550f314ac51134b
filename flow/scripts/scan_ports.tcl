# Scan ports

# Core side of a port
# Where a pad sits on the port, this is the pad's core pin.
proc core_net_of_port { block port_name } {
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isPad] } {
      foreach pad_iterm [$inst getITerms] {
        if { [$pad_iterm getSigType] ni {POWER GROUND} && [$pad_iterm getNet] ne $net } {
          set core_net [$pad_iterm getNet]
          if { $core_net eq "NULL" } {
            set core_net [odb::dbNet_create $block "${port_name}_core"]
            $pad_iterm connect $core_net
          }
          return $core_net
        }
      }
    }
  }
  return $net
}
