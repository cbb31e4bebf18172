name,figure,value
dewberry_gru,bench_step_cycles,24576
dewberry_gru,cell_area_um2,16453
dewberry_gru,core_area_um2,50763
dewberry_gru,die_area_um2,51742.7
dewberry_gru,excepted_endpoints,8
dewberry_gru,exceptions,4
dewberry_gru,hold_slack_ns,0.004891
dewberry_gru,max_delays_ns,0.444
dewberry_gru,period_ns,0.8889
dewberry_gru,power_mw,64.5776
dewberry_gru,setup_slack_ns,0.020766
dewberry_gru,synth_cells,119538
dewberry_gru,timed_endpoints,85221
dewberry_gru,wire_length_um,672032
dewberry_gru_saturation,bench_step_cycles,24576
dewberry_gru_saturation,cell_area_um2,16166.4
dewberry_gru_saturation,core_area_um2,50763
dewberry_gru_saturation,die_area_um2,51742.7
dewberry_gru_saturation,excepted_endpoints,8
dewberry_gru_saturation,exceptions,4
dewberry_gru_saturation,hold_slack_ns,0.0051
dewberry_gru_saturation,max_delays_ns,0.444
dewberry_gru_saturation,period_ns,0.8889
dewberry_gru_saturation,power_mw,63.1833
dewberry_gru_saturation,setup_slack_ns,0.021792
dewberry_gru_saturation,synth_cells,116651
dewberry_gru_saturation,timed_endpoints,85177
dewberry_gru_saturation,wire_length_um,657986
