# laypnr's own options, added to the OpenROAD commands of the flow

# the tree builder trades skew for slack unless a limit binds it
set tool_options(clock_tree_synthesis) [list -max_skew $::clock_skew_limit]

# The router ends a start that does not close at once unless it has time for new starts.
set tool_options(detailed_route) [list -droute_time_limit 1800]

# Hold repair pads ends that meet its margin narrowly, by some 1,000 cells at the top. In the
# ECO only the ends under the margin get cells.
set tool_options(eco_hold) -hold_missed_only

# Extraction prices only the nets near the worst slack exactly unless asked, about 2% off on
# the others.
set tool_options(extract_parasitics) -exact

# Estimates foretell extraction once they know its rules, rather than going by the wire values
# alone.
proc tool_timing_settings {} {
  set_extraction_rules_file $::kit/rcx_patterns.rules
}

# Settings kept in the database, given once a design is loaded. Cures of crosstalk buffer nets
# that no limit asks for: at the top, 12,805 nets over the partitions, which overflowed the
# global route.
proc tool_settings {} {
  set_signoff_parts -noise_cures 0
}
