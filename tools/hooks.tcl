# laypnr's own options, added to the OpenROAD commands of the flow

# the tree builder trades skew for slack unless a limit binds it
set tool_options(clock_tree_synthesis) [list -max_skew $::clock_skew_limit]
