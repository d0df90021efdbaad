name,figure,value
brotula_vma,bench_poison_cycles,517
brotula_vma,bench_read_cycles_per_line,2
brotula_vma,bench_read_return_cycles,8
brotula_vma,bench_write_cycles_per_line,2
brotula_vma,cell_area_um2,14899.5
brotula_vma,core_area_um2,53953
brotula_vma,die_area_um2,55987.2
brotula_vma,excepted_endpoints,32
brotula_vma,exceptions,11
brotula_vma,hold_slack_ns,0.002265
brotula_vma,max_delays_ns,1.176
brotula_vma,period_ns,1.176
brotula_vma,power_mw,109.415
brotula_vma,setup_slack_ns,0.015447
brotula_vma,synth_cells,93633
brotula_vma,timed_endpoints,73112
brotula_vma,wire_length_um,1.00392e+06
