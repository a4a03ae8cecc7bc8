name,figure,value
cckd,bench_cycles,13837
cckd,bench_frames_from_ns,3442
cckd,bench_frames_to_ns,12890
cckd,bench_idle_from_ns,658
cckd,bench_idle_to_ns,10658
cckd,bench_line_ready_low,0
cckd,bench_line_window_samples,64
cckd,bench_sram_full,18752
cckd,bench_sram_idle,0
cckd,bench_sram_two,9376
cckd,bench_symbol_cycles,650
cckd,cell_area_um2,11234.5
cckd,core_area_um2,36746.5
cckd,die_area_um2,38457.1
cckd,excepted_endpoints,27152
cckd,exceptions,13
cckd,hold_slack_ns,0.004476
cckd,max_delays_ns,11
cckd,period_ns,1
cckd,power_mw,30.2185
cckd,setup_slack_ns,0.026365
cckd,sram_two_chain_ratio,0.5
cckd,synth_cells,71310
cckd,timed_endpoints,91206
cckd,wire_length_um,481026
