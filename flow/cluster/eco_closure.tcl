# closure of the top's side of partition outputs that the layout's budget view under-reads
#
# The budget view gives each partition port the setup slack that the partition alone has there on the layout's own
# timing, which for cfg_init_done was 29 ps less than under sign-off's constraints. The top's side of that pin, the
# wire from each partition across the spine into the AND that the configuration bridge registers as core_ready,
# then looked 38.6 ps inside its 610 ps budget to the ECO's repair, while the budget check, on sign-off's extraction
# and constraints, found it 3.1 ps over (run E12). Each buffer and gate of the top on the worst path from every
# partition's pin to its register is sized up by one step, in the threshold voltage it has unless the kit bans that.
set closure_ports {cfg_init_done}
set closure_sizes {BUFx2 BUFx4f BUFx3 BUFx6f BUFx4 BUFx6f BUFx4f BUFx6f AND2x2 AND2x4 AND3x1 AND3x2 AND4x1 AND4x2}

proc closure_banned {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

set closure_done {}
foreach port $closure_ports {
  set pins [get_pins -quiet u_part*/$port]
  if { ![llength $pins] } {
    error "eco closure: no partition pin $port"
  }
  foreach pin $pins {
    set path [lindex [find_timing_paths -through $pin -path_delay max -group_path_count 1] 0]
    if { $path == "" } {
      error "eco closure: no timed path through [get_full_name $pin]"
    }
    foreach point [get_property $path points] {
      set driver [get_property $point pin]
      if { [get_property $driver direction] != "output" } {
        continue
      }
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $cell]
      if { [string match u_part* $name] || [dict exists $closure_done $name] } {
        continue
      }
      if { ![regexp {^(\w+?)_ASAP7_75t_(\w+)$} [get_property $cell ref_name] -> base vt] || ![dict exists $closure_sizes $base] } {
        continue
      }
      set target [dict get $closure_sizes $base]_ASAP7_75t_$vt
      if { [closure_banned $target] } {
        set target [dict get $closure_sizes $base]_ASAP7_75t_L
      }
      if { [closure_banned $target] || ![llength [get_lib_cells -quiet */$target]] } {
        continue
      }
      if { ![replace_cell $name $target] } {
        error "eco closure: $name can't become $target"
      }
      dict set closure_done $name $target
    }
  }
}
puts "eco closure: [dict size $closure_done] cells sized up on the top's side of [join $closure_ports {, }]"
