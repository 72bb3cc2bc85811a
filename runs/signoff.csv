name,figure,value
cls_core,bench_comparisons_per_cycle_x100,97
cls_core,bench_component_cycles,178
cls_core,bench_workload_comparisons_per_cycle_x100,58
cls_core,cell_area_um2,2.31363e+06
cls_core,core_area_um2,6.31423e+06
cls_core,die_area_um2,6.3949e+06
cls_core,excepted_endpoints,0
cls_core,exceptions,4
cls_core,hold_slack_ns,0.139102
cls_core,period_ns,7.8125
cls_core,power_mw,131.18
cls_core,setup_slack_ns,0.026053
cls_core,synth_cells,111148
cls_core,timed_endpoints,78328
cls_core,wire_length_um,9.11306e+06
jbig2_cls,bench_comparisons_per_cycle_x100,97
jbig2_cls,bench_component_cycles,178
jbig2_cls,bench_workload_comparisons_per_cycle_x100,58
jbig2_cls,cell_area_um2,25410.7
jbig2_cls,core_area_um2,112348
jbig2_cls,die_area_um2,6.62682e+06
jbig2_cls,excepted_endpoints,0
jbig2_cls,exceptions,5
jbig2_cls,hold_slack_ns,0.079573
jbig2_cls,period_ns,7.8125
jbig2_cls,power_mw,132.038
jbig2_cls,setup_slack_ns,0.217716
jbig2_cls,synth_cells,1088
jbig2_cls,timed_endpoints,1868
jbig2_cls,wire_length_um,98376.1
