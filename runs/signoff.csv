name,figure,value
dewberry_gru,bench_step_cycles,24576
dewberry_gru,cell_area_um2,16864.4
dewberry_gru,core_area_um2,50763
dewberry_gru,die_area_um2,51742.7
dewberry_gru,excepted_endpoints,8
dewberry_gru,exceptions,4
dewberry_gru,hold_slack_ns,0.004981
dewberry_gru,max_delays_ns,0.444
dewberry_gru,period_ns,0.8889
dewberry_gru,power_mw,96.0338
dewberry_gru,setup_slack_ns,0.020958
dewberry_gru,synth_cells,119259
dewberry_gru,timed_endpoints,85522
dewberry_gru,wire_length_um,659435
