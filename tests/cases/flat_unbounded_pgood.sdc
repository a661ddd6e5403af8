# Bad input for flow/flat_timing.tcl: drops the set_max_delay bound on
# pm_sw_pgood, so its two synchronizers' first stages are unconstrained and the
# flat check must fail (EXTRA_SDC=tests/cases/flat_unbounded_pgood.sdc).
set_false_path -from [get_ports pm_sw_pgood]
