# Options of laypnr's own, which the layout scripts add to OpenROAD's
# commands. The values are the scripts' settings.
proc tool_options {command} {
  switch $command {
    clock_tree_synthesis {
      # Without a bound the tree builder spends skew on timing, which the
      # port registers can't afford.
      return [list -max_skew $::clock_skew_limit]
    }
    default {
      return {}
    }
  }
}

# A re-fit keeps the logic it is given: no step may swap pins, rebuild
# logic or drop inverters. The setting is stored in the database, so the
# later stages keep it.
proc keep_logic_structure {} {
  set_opt_config -keep_logic 1
}
