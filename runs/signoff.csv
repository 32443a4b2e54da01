name,figure,value
cas_sequencer,bench_fresh_latency_cycles,6
cas_sequencer,bench_full_end_ns,2940.62
cas_sequencer,bench_full_start_ns,440.62
cas_sequencer,bench_idle_end_ns,7600.62
cas_sequencer,bench_idle_start_ns,6350.62
cas_sequencer,bench_port_accept_pct,98.59
cas_sequencer,bench_slice_issue_mixed_pct,94.5
cas_sequencer,bench_slice_issue_pct,100
cas_sequencer,cell_area_um2,6580.39
cas_sequencer,core_area_um2,138914
cas_sequencer,die_area_um2,139769
cas_sequencer,excepted_endpoints,0
cas_sequencer,exceptions,1
cas_sequencer,hold_slack_ns,0.007564
cas_sequencer,period_ns,1.25
cas_sequencer,power_mw,149.634
cas_sequencer,setup_slack_ns,0.01373
cas_sequencer,synth_cells,19904
cas_sequencer,timed_endpoints,29082
cas_sequencer,wire_length_um,828046
cas_slice,bench_fresh_latency_cycles,6
cas_slice,bench_full_end_ns,2940.62
cas_slice,bench_full_start_ns,440.62
cas_slice,bench_idle_end_ns,7600.62
cas_slice,bench_idle_start_ns,6350.62
cas_slice,bench_port_accept_pct,98.59
cas_slice,bench_slice_issue_mixed_pct,94.5
cas_slice,bench_slice_issue_pct,100
cas_slice,cell_area_um2,6421.47
cas_slice,core_area_um2,12100.2
cas_slice,die_area_um2,12386.7
cas_slice,excepted_endpoints,0
cas_slice,exceptions,1
cas_slice,hold_slack_ns,0.00723
cas_slice,period_ns,1.25
cas_slice,power_mw,16.8259
cas_slice,setup_slack_ns,0.009758
cas_slice,synth_cells,28611
cas_slice,timed_endpoints,46679
cas_slice,wire_length_um,259712
