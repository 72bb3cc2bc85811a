name,figure,value
cls_core,bench_comparisons_per_cycle_x100,97
cls_core,bench_component_cycles,192
cls_core,bench_workload_comparisons_per_cycle_x100,53
cls_core,cell_area_um2,2.03056e+06
cls_core,core_area_um2,6.31423e+06
cls_core,die_area_um2,6.3949e+06
cls_core,excepted_endpoints,0
cls_core,exceptions,4
cls_core,hold_slack_ns,0.124874
cls_core,period_ns,7.8125
cls_core,power_mw,195.583
cls_core,setup_slack_ns,0.104913
cls_core,synth_cells,106239
cls_core,timed_endpoints,73416
cls_core,wire_length_um,7.49131e+06
jbig2_cls,bench_comparisons_per_cycle_x100,97
jbig2_cls,bench_component_cycles,192
jbig2_cls,bench_workload_comparisons_per_cycle_x100,53
jbig2_cls,cell_area_um2,23721.5
jbig2_cls,core_area_um2,112348
jbig2_cls,die_area_um2,6.62682e+06
jbig2_cls,excepted_endpoints,0
jbig2_cls,exceptions,5
jbig2_cls,hold_slack_ns,0.120373
jbig2_cls,period_ns,7.8125
jbig2_cls,power_mw,196.326
jbig2_cls,setup_slack_ns,0.723713
jbig2_cls,synth_cells,1090
jbig2_cls,timed_endpoints,1870
jbig2_cls,wire_length_um,96432.5
