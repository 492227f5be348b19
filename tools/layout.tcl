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
