# Late core reset

# Derate the core reset synchronizer's second stage so that its clock-to-output delay grows by
# about 6 ns, as a reset tree that slow would add to every path behind the clears.
set late_stage [get_cells u_core_reset.second_stage*]
set_timing_derate -late -cell_delay 18.0 $late_stage
