name,figure,value
cxl_ingress,bench_cm_rate_pct,100
cxl_ingress,bench_fabric_latency_core,5
cxl_ingress,bench_write_latency_lnk,7
cxl_ingress,cell_area_um2,14835.1
cxl_ingress,core_area_um2,31749.2
cxl_ingress,die_area_um2,32592.1
cxl_ingress,die_aspect,2
cxl_ingress,excepted_endpoints,44
cxl_ingress,exceptions,8
cxl_ingress,hold_slack_ns,0.009478
cxl_ingress,max_delays_ns,6.418
cxl_ingress,period_ns,0.709
cxl_ingress,power_mw,196.514
cxl_ingress,setup_slack_ns,0.023297
cxl_ingress,synth_cells,84851
cxl_ingress,timed_endpoints,61878
cxl_ingress,wire_length_um,963988
cxl_ingress-eco,bench_cm_rate_pct,100
cxl_ingress-eco,bench_fabric_latency_core,5
cxl_ingress-eco,bench_write_latency_lnk,7
cxl_ingress-eco,cell_area_um2,14833.4
cxl_ingress-eco,core_area_um2,31749.2
cxl_ingress-eco,die_area_um2,32592.1
cxl_ingress-eco,die_aspect,2
cxl_ingress-eco,excepted_endpoints,36
cxl_ingress-eco,exceptions,8
cxl_ingress-eco,hold_slack_ns,0.007174
cxl_ingress-eco,max_delays_ns,6.418
cxl_ingress-eco,period_ns,0.709
cxl_ingress-eco,power_mw,197.795
cxl_ingress-eco,setup_slack_ns,0.013585
cxl_ingress-eco,synth_cells,84612
cxl_ingress-eco,timed_endpoints,61462
cxl_ingress-eco,wire_length_um,967024
cxl_ingress-eco2,bench_cm_rate_pct,100
cxl_ingress-eco2,bench_fabric_latency_core,5
cxl_ingress-eco2,bench_write_latency_lnk,7
cxl_ingress-eco2,cell_area_um2,14854.6
cxl_ingress-eco2,core_area_um2,31749.2
cxl_ingress-eco2,die_area_um2,32592.1
cxl_ingress-eco2,die_aspect,2
cxl_ingress-eco2,excepted_endpoints,36
cxl_ingress-eco2,exceptions,8
cxl_ingress-eco2,hold_slack_ns,0.00633
cxl_ingress-eco2,max_delays_ns,6.418
cxl_ingress-eco2,period_ns,0.709
cxl_ingress-eco2,power_mw,197.961
cxl_ingress-eco2,setup_slack_ns,0.028534
cxl_ingress-eco2,synth_cells,84866
cxl_ingress-eco2,timed_endpoints,61462
cxl_ingress-eco2,wire_length_um,974918
cxl_ingress_1600,bench_cm_rate_pct,100
cxl_ingress_1600,bench_fabric_latency_core,5
cxl_ingress_1600,bench_write_latency_lnk,7
cxl_ingress_1600,cell_area_um2,14947.2
cxl_ingress_1600,core_area_um2,31749.2
cxl_ingress_1600,die_area_um2,32592.1
cxl_ingress_1600,die_aspect,2
cxl_ingress_1600,excepted_endpoints,44
cxl_ingress_1600,exceptions,8
cxl_ingress_1600,hold_slack_ns,0.009267
cxl_ingress_1600,max_delays_ns,6.25
cxl_ingress_1600,period_ns,0.625
cxl_ingress_1600,power_mw,225.279
cxl_ingress_1600,setup_slack_ns,0.0276
cxl_ingress_1600,synth_cells,84746
cxl_ingress_1600,timed_endpoints,61878
cxl_ingress_1600,wire_length_um,968394
cxl_ingress_1600-eco,bench_cm_rate_pct,100
cxl_ingress_1600-eco,bench_fabric_latency_core,5
cxl_ingress_1600-eco,bench_write_latency_lnk,7
cxl_ingress_1600-eco,cell_area_um2,14945.6
cxl_ingress_1600-eco,core_area_um2,31749.2
cxl_ingress_1600-eco,die_area_um2,32592.1
cxl_ingress_1600-eco,die_aspect,2
cxl_ingress_1600-eco,excepted_endpoints,36
cxl_ingress_1600-eco,exceptions,8
cxl_ingress_1600-eco,hold_slack_ns,0.007894
cxl_ingress_1600-eco,max_delays_ns,6.25
cxl_ingress_1600-eco,period_ns,0.625
cxl_ingress_1600-eco,power_mw,226.764
cxl_ingress_1600-eco,setup_slack_ns,0.008957
cxl_ingress_1600-eco,synth_cells,83274
cxl_ingress_1600-eco,timed_endpoints,61462
cxl_ingress_1600-eco,wire_length_um,994968
