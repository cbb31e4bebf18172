name,figure,value
dewberry_gru,bench_step_cycles,24576
dewberry_gru,cell_area_um2,16071
dewberry_gru,core_area_um2,50763
dewberry_gru,die_area_um2,51742.7
dewberry_gru,excepted_endpoints,8
dewberry_gru,exceptions,4
dewberry_gru,hold_slack_ns,0.006081
dewberry_gru,max_delays_ns,0.444
dewberry_gru,period_ns,0.8889
dewberry_gru,power_mw,63.1239
dewberry_gru,setup_slack_ns,0.021499
dewberry_gru,synth_cells,116057
dewberry_gru,timed_endpoints,84637
dewberry_gru,wire_length_um,646741
