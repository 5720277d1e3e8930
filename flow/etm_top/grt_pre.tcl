# PARTITION PORT NETS
# Ports that meet a partition pin at the die edge take no repair buffer,
# because the nearest row is in the strip above the partition. The flag
# does not survive from placement, so each repairing stage sets it again.
foreach pattern $::env(PLACE_UNBUFFERED_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      [$bterm getNet] setDoNotTouch 1
    }
  }
}

