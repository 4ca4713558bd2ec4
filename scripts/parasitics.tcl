# Netlist and parasitics of a level

# Pick the final netlist and SPEF of a level at one corner
# Sign-off's extraction is used when it was made from the current final
# database, since it carries the corner's own RC. Otherwise the flow's
# final.spef stands in for every corner. VIEWS_<LEVEL> (VIEWS_NOUMEA=noumea_eco,
# say) takes the views of another build folder and its sign-off runs instead.
proc level_parasitics {level corner} {
  set key VIEWS_[string toupper $level]
  if {[info exists ::env($key)]} {
    set level $::env($key)
  }
  set netlist build/$level/final.v
  set spef build/$level/final.spef
  if {![file exists build/$level/final.odb]} {
    return [list $netlist $spef]
  }
  set current [lindex [exec sha256sum build/$level/final.odb] 0]
  foreach folder [lsort [glob -nocomplain -type d build/signoff/$level*]] {
    set report $folder/report.json
    if {![file exists $folder/parasitics/$corner.spef] || ![file exists $folder/layout/final.v] || ![file exists $report]} {
      continue
    }
    set stream [open $report]
    set text [read $stream]
    close $stream
    if {[regexp "\"build/$level/final.odb\": \"$current\"" $text]} {
      set netlist $folder/layout/final.v
      set spef $folder/parasitics/$corner.spef
    } else {
      puts "skip $folder: its extraction is of an older final.odb"
    }
  }
  return [list $netlist $spef]
}

# Copy a block's SPEF with its coupling capacitors grounded on their own nets
# Read with read_spef -path, the timer drops every coupling capacitor on a
# node named by one of the block's ports (scripts/ground_coupling.py says
# why), so a flat read takes this copy. The copy is deleted once read.
proc grounded_block_spef {spef target} {
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  file mkdir [file dirname $target]
  if {[catch {exec $python scripts/ground_coupling.py $spef $target} message]} {
    puts $message
    puts "FAIL could not ground the coupling capacitors of $spef"
    exit 1
  }
  puts $message
  return $target
}
