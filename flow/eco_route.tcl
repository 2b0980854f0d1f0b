# incremental routing of an ECO round
# The router can stop with DRT-1231 on a pin beside the patch. The nets of that cell lose their wires too and the
# route is repeated, at most three times. Antennas are repaired afterwards in a session of their own
# (flow/eco_antennas.tcl).
proc eco_route {log drc} {
  set block [ord::get_db_block]
  global_route -end_incremental
  for {set attempt 1} {[catch {detailed_route -output_drc $drc -verbose 1} message]} {incr attempt} {
    set stuck ""
    if {[file exists $log]} {
      set handle [open $log]
      foreach line [split [read $handle] "\n"] {
        regexp {DRT-1231\] Pin (\S+)/\S+ does not have access point} $line -> stuck
      }
      close $handle
    }
    if {$attempt > 3 || $stuck eq "" || [set inst [$block findInst $stuck]] eq "NULL"} {
      error "eco: detailed route failed: $message"
    }
    puts "eco: detailed route stopped at $stuck, its nets are routed again"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
}
