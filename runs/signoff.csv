name,figure,value
caribou_mtb,bench_cycles_per_compression,9.999
caribou_mtb,bench_cycles_per_compression_oneblock,9.981
caribou_mtb,cell_area_um2,13045.7
caribou_mtb,core_area_um2,44231.6
caribou_mtb,die_area_um2,46485.1
caribou_mtb,excepted_endpoints,1800
caribou_mtb,exceptions,8
caribou_mtb,hold_slack_ns,0.009309
caribou_mtb,max_delays_ns,1
caribou_mtb,period_ns,1
caribou_mtb,power_mw,81.5932
caribou_mtb,setup_slack_ns,0.037577
caribou_mtb,synth_cells,75027
caribou_mtb,timed_endpoints,68722
caribou_mtb,wire_length_um,896412
caribou_mtb_12,bench_cycles_per_compression,9.999
caribou_mtb_12,bench_cycles_per_compression_6_248x7_4_40,9.99865
caribou_mtb_12,bench_cycles_per_compression_6_250x7_4_255,9.99928
caribou_mtb_12,bench_cycles_per_compression_6_255x7_4_40,9.99868
caribou_mtb_12,bench_cycles_per_compression_6_256x7_4_128,9.9987
caribou_mtb_12,bench_cycles_per_compression_6_256x7_4_200,9.99871
caribou_mtb_12,bench_cycles_per_compression_6_256x7_4_40,9.99868
caribou_mtb_12,bench_cycles_per_compression_6_256x7_5_256,9.99877
caribou_mtb_12,bench_cycles_per_compression_6_256x7_5_3,9.99868
caribou_mtb_12,bench_cycles_per_compression_6_256x8,9.99884
caribou_mtb_12,bench_cycles_per_compression_7_256x7_4_100,9.99936
caribou_mtb_12,bench_cycles_per_compression_7_256x7_4_40,9.99936
caribou_mtb_12,bench_cycles_per_compression_7_256x7_5_9,9.99936
caribou_mtb_12,bench_cycles_per_compression_7_256x7_6_64,9.99937
caribou_mtb_12,bench_cycles_per_compression_7_256x8,9.99944
caribou_mtb_12,bench_cycles_per_compression_8_256x7_4_40,9.99968
caribou_mtb_12,bench_cycles_per_compression_8_256x8,9.99972
caribou_mtb_12,bench_cycles_per_compression_l03,9.99859
caribou_mtb_12,bench_cycles_per_compression_oneblock,9.976
caribou_mtb_12,bench_cycles_per_compression_q07,9.9988
caribou_mtb_12,bench_cycles_per_compression_seed146,10.0208
caribou_mtb_12,bench_cycles_per_compression_w2,9.99963
caribou_mtb_12,cell_area_um2,13200.2
caribou_mtb_12,core_area_um2,44231.6
caribou_mtb_12,die_area_um2,46485.1
caribou_mtb_12,excepted_endpoints,1800
caribou_mtb_12,exceptions,8
caribou_mtb_12,hold_slack_ns,0.006555
caribou_mtb_12,max_delays_ns,1
caribou_mtb_12,period_ns,1
caribou_mtb_12,power_mw,82.4077
caribou_mtb_12,setup_slack_ns,0.039295
caribou_mtb_12,synth_cells,75221
caribou_mtb_12,timed_endpoints,69752
caribou_mtb_12,wire_length_um,929952
caribou_mtb_13,bench_cycles_per_compression,9.999
caribou_mtb_13,bench_cycles_per_compression_6_248x7_4_40,9.99865
caribou_mtb_13,bench_cycles_per_compression_6_250x7_4_255,9.99928
caribou_mtb_13,bench_cycles_per_compression_6_255x7_4_40,9.99868
caribou_mtb_13,bench_cycles_per_compression_6_256x7_4_128,9.9987
caribou_mtb_13,bench_cycles_per_compression_6_256x7_4_200,9.99871
caribou_mtb_13,bench_cycles_per_compression_6_256x7_4_40,9.99868
caribou_mtb_13,bench_cycles_per_compression_6_256x7_5_256,9.99877
caribou_mtb_13,bench_cycles_per_compression_6_256x7_5_3,9.99868
caribou_mtb_13,bench_cycles_per_compression_6_256x8,9.99884
caribou_mtb_13,bench_cycles_per_compression_7_256x7_4_100,9.99936
caribou_mtb_13,bench_cycles_per_compression_7_256x7_4_40,9.99936
caribou_mtb_13,bench_cycles_per_compression_7_256x7_5_9,9.99936
caribou_mtb_13,bench_cycles_per_compression_7_256x7_6_64,9.99937
caribou_mtb_13,bench_cycles_per_compression_7_256x8,9.99944
caribou_mtb_13,bench_cycles_per_compression_8_256x7_4_40,9.99968
caribou_mtb_13,bench_cycles_per_compression_8_256x8,9.99972
caribou_mtb_13,bench_cycles_per_compression_l03,9.99859
caribou_mtb_13,bench_cycles_per_compression_oneblock,9.976
caribou_mtb_13,bench_cycles_per_compression_q07,9.9988
caribou_mtb_13,bench_cycles_per_compression_seed146,10.0208
caribou_mtb_13,bench_cycles_per_compression_w2,9.99963
caribou_mtb_13,cell_area_um2,12487.2
caribou_mtb_13,core_area_um2,44231.6
caribou_mtb_13,die_area_um2,46485.1
caribou_mtb_13,excepted_endpoints,1800
caribou_mtb_13,exceptions,8
caribou_mtb_13,hold_slack_ns,0.006802
caribou_mtb_13,max_delays_ns,1
caribou_mtb_13,period_ns,1
caribou_mtb_13,power_mw,50.4116
caribou_mtb_13,setup_slack_ns,0.037664
caribou_mtb_13,synth_cells,66328
caribou_mtb_13,timed_endpoints,70480
caribou_mtb_13,wire_length_um,909727
caribou_mtb_14,bench_cycles_per_compression,9.999
caribou_mtb_14,bench_cycles_per_compression_6_248x7_4_40,9.99865
caribou_mtb_14,bench_cycles_per_compression_6_250x7_4_255,9.99928
caribou_mtb_14,bench_cycles_per_compression_6_255x7_4_40,9.99868
caribou_mtb_14,bench_cycles_per_compression_6_256x7_4_128,9.9987
caribou_mtb_14,bench_cycles_per_compression_6_256x7_4_200,9.99871
caribou_mtb_14,bench_cycles_per_compression_6_256x7_4_40,9.99868
caribou_mtb_14,bench_cycles_per_compression_6_256x7_5_256,9.99877
caribou_mtb_14,bench_cycles_per_compression_6_256x7_5_3,9.99868
caribou_mtb_14,bench_cycles_per_compression_6_256x8,9.99884
caribou_mtb_14,bench_cycles_per_compression_7_256x7_4_100,9.99936
caribou_mtb_14,bench_cycles_per_compression_7_256x7_4_40,9.99936
caribou_mtb_14,bench_cycles_per_compression_7_256x7_5_9,9.99936
caribou_mtb_14,bench_cycles_per_compression_7_256x7_6_64,9.99937
caribou_mtb_14,bench_cycles_per_compression_7_256x8,9.99944
caribou_mtb_14,bench_cycles_per_compression_8_256x7_4_40,9.99968
caribou_mtb_14,bench_cycles_per_compression_8_256x8,9.99972
caribou_mtb_14,bench_cycles_per_compression_l03,9.99859
caribou_mtb_14,bench_cycles_per_compression_oneblock,9.976
caribou_mtb_14,bench_cycles_per_compression_q07,9.9988
caribou_mtb_14,bench_cycles_per_compression_seed146,10.0208
caribou_mtb_14,bench_cycles_per_compression_w2,9.99963
caribou_mtb_14,cell_area_um2,12606.5
caribou_mtb_14,core_area_um2,44231.6
caribou_mtb_14,die_area_um2,46485.1
caribou_mtb_14,excepted_endpoints,1800
caribou_mtb_14,exceptions,8
caribou_mtb_14,hold_slack_ns,0.006508
caribou_mtb_14,max_delays_ns,1.909
caribou_mtb_14,period_ns,0.909
caribou_mtb_14,power_mw,54.8022
caribou_mtb_14,setup_slack_ns,0.038626
caribou_mtb_14,synth_cells,66207
caribou_mtb_14,timed_endpoints,70480
caribou_mtb_14,wire_length_um,928433
caribou_mtb_15,bench_cycles_per_compression,9.999
caribou_mtb_15,bench_cycles_per_compression_6_248x7_4_40,9.99865
caribou_mtb_15,bench_cycles_per_compression_6_250x7_4_255,9.99928
caribou_mtb_15,bench_cycles_per_compression_6_255x7_4_40,9.99868
caribou_mtb_15,bench_cycles_per_compression_6_256x7_4_128,9.9987
caribou_mtb_15,bench_cycles_per_compression_6_256x7_4_200,9.99871
caribou_mtb_15,bench_cycles_per_compression_6_256x7_4_40,9.99868
caribou_mtb_15,bench_cycles_per_compression_6_256x7_5_256,9.99877
caribou_mtb_15,bench_cycles_per_compression_6_256x7_5_3,9.99868
caribou_mtb_15,bench_cycles_per_compression_6_256x8,9.99884
caribou_mtb_15,bench_cycles_per_compression_7_256x7_4_100,9.99936
caribou_mtb_15,bench_cycles_per_compression_7_256x7_4_40,9.99936
caribou_mtb_15,bench_cycles_per_compression_7_256x7_5_9,9.99936
caribou_mtb_15,bench_cycles_per_compression_7_256x7_6_64,9.99937
caribou_mtb_15,bench_cycles_per_compression_7_256x8,9.99944
caribou_mtb_15,bench_cycles_per_compression_8_256x7_4_40,9.99968
caribou_mtb_15,bench_cycles_per_compression_8_256x8,9.99972
caribou_mtb_15,bench_cycles_per_compression_l03,9.99859
caribou_mtb_15,bench_cycles_per_compression_oneblock,9.976
caribou_mtb_15,bench_cycles_per_compression_q07,9.9988
caribou_mtb_15,bench_cycles_per_compression_seed146,10.0208
caribou_mtb_15,bench_cycles_per_compression_w2,9.99963
caribou_mtb_15,cell_area_um2,12895.1
caribou_mtb_15,core_area_um2,44231.6
caribou_mtb_15,die_area_um2,46485.1
caribou_mtb_15,excepted_endpoints,1800
caribou_mtb_15,exceptions,8
caribou_mtb_15,hold_slack_ns,0.005441
caribou_mtb_15,max_delays_ns,1.909
caribou_mtb_15,period_ns,0.909
caribou_mtb_15,power_mw,55.1107
caribou_mtb_15,setup_slack_ns,0.034536
caribou_mtb_15,synth_cells,66207
caribou_mtb_15,timed_endpoints,70848
caribou_mtb_15,wire_length_um,928646
caribou_mtb_16,bench_cycles_per_compression,9.999
caribou_mtb_16,bench_cycles_per_compression_6_248x7_4_40,9.99865
caribou_mtb_16,bench_cycles_per_compression_6_250x7_4_255,9.99928
caribou_mtb_16,bench_cycles_per_compression_6_255x7_4_40,9.99868
caribou_mtb_16,bench_cycles_per_compression_6_256x7_4_128,9.9987
caribou_mtb_16,bench_cycles_per_compression_6_256x7_4_200,9.99871
caribou_mtb_16,bench_cycles_per_compression_6_256x7_4_40,9.99868
caribou_mtb_16,bench_cycles_per_compression_6_256x7_5_256,9.99877
caribou_mtb_16,bench_cycles_per_compression_6_256x7_5_3,9.99868
caribou_mtb_16,bench_cycles_per_compression_6_256x8,9.99884
caribou_mtb_16,bench_cycles_per_compression_7_256x7_4_100,9.99936
caribou_mtb_16,bench_cycles_per_compression_7_256x7_4_40,9.99936
caribou_mtb_16,bench_cycles_per_compression_7_256x7_5_9,9.99936
caribou_mtb_16,bench_cycles_per_compression_7_256x7_6_64,9.99937
caribou_mtb_16,bench_cycles_per_compression_7_256x8,9.99944
caribou_mtb_16,bench_cycles_per_compression_8_256x7_4_40,9.99968
caribou_mtb_16,bench_cycles_per_compression_8_256x8,9.99972
caribou_mtb_16,bench_cycles_per_compression_l03,9.99859
caribou_mtb_16,bench_cycles_per_compression_oneblock,9.976
caribou_mtb_16,bench_cycles_per_compression_q07,9.9988
caribou_mtb_16,bench_cycles_per_compression_seed146,10.0208
caribou_mtb_16,bench_cycles_per_compression_w2,9.99963
caribou_mtb_16,cell_area_um2,12895.1
caribou_mtb_16,core_area_um2,44231.6
caribou_mtb_16,die_area_um2,46485.1
caribou_mtb_16,excepted_endpoints,1804
caribou_mtb_16,exceptions,8
caribou_mtb_16,hold_slack_ns,0.005441
caribou_mtb_16,max_delays_ns,1.909
caribou_mtb_16,period_ns,0.909
caribou_mtb_16,power_mw,55.1133
caribou_mtb_16,setup_slack_ns,0.034536
caribou_mtb_16,synth_cells,65884
caribou_mtb_16,timed_endpoints,70854
caribou_mtb_16,wire_length_um,929441
caribou_mtb_17,bench_cycles_per_compression,9.999
caribou_mtb_17,bench_cycles_per_compression_6_248x7_4_40,9.99865
caribou_mtb_17,bench_cycles_per_compression_6_250x7_4_255,9.99928
caribou_mtb_17,bench_cycles_per_compression_6_255x7_4_40,9.99868
caribou_mtb_17,bench_cycles_per_compression_6_256x7_4_128,9.9987
caribou_mtb_17,bench_cycles_per_compression_6_256x7_4_200,9.99871
caribou_mtb_17,bench_cycles_per_compression_6_256x7_4_40,9.99868
caribou_mtb_17,bench_cycles_per_compression_6_256x7_5_256,9.99877
caribou_mtb_17,bench_cycles_per_compression_6_256x7_5_3,9.99868
caribou_mtb_17,bench_cycles_per_compression_6_256x8,9.99884
caribou_mtb_17,bench_cycles_per_compression_7_256x7_4_100,9.99936
caribou_mtb_17,bench_cycles_per_compression_7_256x7_4_40,9.99936
caribou_mtb_17,bench_cycles_per_compression_7_256x7_5_9,9.99936
caribou_mtb_17,bench_cycles_per_compression_7_256x7_6_64,9.99937
caribou_mtb_17,bench_cycles_per_compression_7_256x8,9.99944
caribou_mtb_17,bench_cycles_per_compression_8_256x7_4_40,9.99968
caribou_mtb_17,bench_cycles_per_compression_8_256x8,9.99972
caribou_mtb_17,bench_cycles_per_compression_l03,9.99859
caribou_mtb_17,bench_cycles_per_compression_oneblock,9.976
caribou_mtb_17,bench_cycles_per_compression_q07,9.9988
caribou_mtb_17,bench_cycles_per_compression_seed146,10.0208
caribou_mtb_17,bench_cycles_per_compression_w2,9.99963
caribou_mtb_17,cell_area_um2,12945.5
caribou_mtb_17,core_area_um2,44231.6
caribou_mtb_17,die_area_um2,46485.1
caribou_mtb_17,excepted_endpoints,1804
caribou_mtb_17,exceptions,8
caribou_mtb_17,hold_slack_ns,0.006407
caribou_mtb_17,max_delays_ns,1.909
caribou_mtb_17,period_ns,0.909
caribou_mtb_17,power_mw,55.1609
caribou_mtb_17,setup_slack_ns,0.00856
caribou_mtb_17,synth_cells,66452
caribou_mtb_17,timed_endpoints,70856
caribou_mtb_17,wire_length_um,941916
caribou_mtb_eco,bench_cycles_per_compression,9.999
caribou_mtb_eco,bench_cycles_per_compression_6_248x7_4_40,9.99865
caribou_mtb_eco,bench_cycles_per_compression_6_250x7_4_255,9.99869
caribou_mtb_eco,bench_cycles_per_compression_6_255x7_4_40,9.99868
caribou_mtb_eco,bench_cycles_per_compression_6_256x7_4_128,9.99869
caribou_mtb_eco,bench_cycles_per_compression_6_256x7_4_200,9.99871
caribou_mtb_eco,bench_cycles_per_compression_6_256x7_4_40,9.99868
caribou_mtb_eco,bench_cycles_per_compression_6_256x7_5_256,9.99876
caribou_mtb_eco,bench_cycles_per_compression_6_256x7_5_3,9.99868
caribou_mtb_eco,bench_cycles_per_compression_6_256x8,9.99884
caribou_mtb_eco,bench_cycles_per_compression_7_256x7_4_100,9.99936
caribou_mtb_eco,bench_cycles_per_compression_7_256x7_4_40,9.99936
caribou_mtb_eco,bench_cycles_per_compression_7_256x7_5_9,9.99936
caribou_mtb_eco,bench_cycles_per_compression_7_256x7_6_64,9.99937
caribou_mtb_eco,bench_cycles_per_compression_7_256x8,9.99944
caribou_mtb_eco,bench_cycles_per_compression_8_256x7_4_40,9.99968
caribou_mtb_eco,bench_cycles_per_compression_8_256x8,9.99972
caribou_mtb_eco,bench_cycles_per_compression_oneblock,9.981
caribou_mtb_eco,bench_cycles_per_compression_w2,9.99996
caribou_mtb_eco,cell_area_um2,13076.9
caribou_mtb_eco,core_area_um2,44231.6
caribou_mtb_eco,die_area_um2,46485.1
caribou_mtb_eco,excepted_endpoints,1800
caribou_mtb_eco,exceptions,8
caribou_mtb_eco,hold_slack_ns,0.006021
caribou_mtb_eco,max_delays_ns,1
caribou_mtb_eco,period_ns,1
caribou_mtb_eco,power_mw,81.5474
caribou_mtb_eco,setup_slack_ns,0.028325
caribou_mtb_eco,synth_cells,74600
caribou_mtb_eco,timed_endpoints,68566
caribou_mtb_eco,wire_length_um,904212
