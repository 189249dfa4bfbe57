# Bound the tree's skew and the slew at its sinks. laypnr's tree builder takes
# both as options of its own, and without a bound it spends skew on timing.
lappend ::cts_options -max_skew [dict get $::cts_limits skew] -max_slew [dict get $::cts_limits slew]
