# drivers of loaded nets that the parasitics read last leave out in whole or in part. Unused ports, unused tie cells
# and unread outputs carry no wire and are passed over.
proc unannotated_loaded_drivers {} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if { ![regexp {Found \d+ unannotated drivers} $annotation] } { error "no parasitic annotation report" }
  set drivers {}
  foreach line [split $annotation "\n"] {
    if { ![regexp {^ (\S+)$} $line -> driver] } { continue }
    set pin [get_pins -quiet $driver]
    if { [llength $pin] } {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $driver]
    }
    if { ![llength $net] } { continue }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                 [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if { [llength $loads] } { lappend drivers $driver }
  }
  return $drivers
}
