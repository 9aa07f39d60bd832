# Speed grade: the one place that sets the clock periods, in ns, for both levels, every mode,
# the flow, sign-off, the flat check and the project's scripts that need a period.
# Release 1.6 is the 9.0 ns grade (111.1 MHz) in func and bist; scan shift stays at 40 ns.
set grade_func_period_ns 9.0
set grade_shift_period_ns 40.0
