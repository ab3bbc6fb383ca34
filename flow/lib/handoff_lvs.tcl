# SETTINGS
set level $::env(HANDOFF_LEVEL)
set cdl $::env(HANDOFF_CDL)

# Netgen leaves batch mode with status 0 even after a Tcl error, so every step runs
# under catch and a failure exits 1.
if {[catch {
  # KIT CELLS
  # With the cells' own pins known, an instance pin that its cell lacks is an error.
  # Macros and the slice stay placeholders with the pins that their instances connect.
  set cells [readnet spice [lindex $cdl 0]]
  foreach file [lrange $cdl 1 end] {
    readnet spice $file $cells
  }

  # LVS NETLIST
  readnet verilog $::env(HANDOFF_LVS_NETLIST) $cells

  # PINS AND INSTANCES
  puts "pins of $level"
  ports $level
  puts "instances of $level"
  describe $level
  puts "end of $level"
} message]} {
  puts "error: $message"
  exit 1
}
