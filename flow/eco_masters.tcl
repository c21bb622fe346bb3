# Pin directions of every master

# Write MASTER PIN DIRECTION for each signal pin of the loaded libraries
proc write_master_pins {file} {
  set stream [open $file w]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          puts $stream "[$master getName] [$mterm getName] [string tolower [$mterm getIoType]]"
        }
      }
    }
  }
  close $stream
}

# Run alone, write them for the database DB to OUT
if {[info exists ::env(MASTERS_OUT)]} {
  read_db $::env(MASTERS_DB)
  write_master_pins $::env(MASTERS_OUT)
  puts "masters: wrote $::env(MASTERS_OUT)"
}
